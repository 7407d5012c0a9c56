// ----------------------------------------------------------------------------
// secy_ref_pkg.sv : reference model and scoreboard of the SecY block
// ----------------------------------------------------------------------------
package secy_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS       = 4;
  localparam int SC_COUNT    = 128;
  localparam int SA_COUNT    = 1024;
  localparam int BANKS       = 8;
  localparam int RULES_MAX   = 32;
  localparam int BEAT_BYTES  = 64;
  localparam int LATENCY_MAX = 18;
  localparam int SRAM_COUNT  = 16;

  // A frame's rule compare and SC lookup happen a few edges after its first
  // beat is accepted, so a configuration change is taken as possibly seen by
  // frames accepted up to this many cycles before it.
  localparam int RULE_WINDOW = 3;
  localparam int SC_WINDOW   = 10;

  // Frames of two ports on one bank closer than this may meet in the arbiter
  localparam int CONFLICT_WINDOW = 16;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // APB register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_IRQ_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0008;
  localparam logic [15:0] ADDR_THRESH_LO      = 16'h0100;
  localparam logic [15:0] ADDR_THRESH_HI      = 16'h0104;
  localparam logic [15:0] ADDR_EVENT_CLEAR    = 16'h0108;
  localparam logic [15:0] ADDR_EVENT_OVERFLOW = 16'h010C;
  localparam logic [15:0] ADDR_EVENT_SA       = 16'h0140;
  localparam logic [15:0] ADDR_PN             = 16'h2000;
  localparam logic [15:0] ADDR_PORT           = 16'h8000;

  localparam logic [11:0] OFFSET_RULE_DA_LO    = 12'h000;
  localparam logic [11:0] OFFSET_RULE_DA_HI    = 12'h004;
  localparam logic [11:0] OFFSET_RULE_CTRL     = 12'h008;
  localparam logic [11:0] OFFSET_RULE_VLAN     = 12'h00C;
  localparam logic [11:0] OFFSET_RULE_ETYPE    = 12'h010;
  localparam logic [11:0] OFFSET_CNT_PROTECTED = 12'h400;
  localparam logic [11:0] OFFSET_CNT_BYPASS    = 12'h404;
  localparam logic [11:0] OFFSET_CNT_EXHAUSTED = 12'h408;
  localparam logic [11:0] OFFSET_PORT_INFO     = 12'h40C;
  localparam logic [11:0] OFFSET_SCI           = 12'h800;
  localparam logic [11:0] OFFSET_SA            = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h5EC0_0100;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1000_0001;
  localparam int          STATUS_BITS     = 34;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef logic [7:0] octets_t[$];

  typedef struct packed {
    logic        enable;
    logic        da_enable;
    logic        vid_enable;
    logic        pcp_enable;
    logic        etype_enable;
    logic [5:0]  da_mask;
    logic [6:0]  sc;
    logic [47:0] da;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic [15:0] etype;
  } rule_t;

  // SA table word, bit 63 first
  typedef struct packed {
    logic [8:0]      reserved;
    logic            clear_vlan;
    logic [6:0]      offset;
    logic            es;
    logic            sci_included;
    logic            scb;
    logic            e;
    logic            c;
    logic [1:0]      an;
    logic [3:0][9:0] sa_index;
  } sa_entry_t;

  typedef struct packed {
    logic [47:0] da;
    logic        vlan;
    logic [2:0]  pcp;
    logic [11:0] vid;
    logic [15:0] etype;
  } header_t;

  typedef struct packed {
    logic        bypass;
    logic [6:0]  sc;
    logic [9:0]  sa;
    logic [7:0]  tci;
    logic        sci_included;
    logic [63:0] sci;
    logic [6:0]  offset;
    logic        clear_vlan;
  } outcome_t;

  typedef struct {
    logic [63:0] sci;
    logic [63:0] word;
    bit          known;
    longint      first_cycle;
    longint      last_cycle;
  } sc_version_t;

  typedef struct {
    int          id;
    logic [63:0] base;
    logic [63:0] next;
    logic [63:0] max_issued;
    longint      count;
    int          slack;
    int          lost;
    longint      start;
    longint      replaced;
    longint      accept_from;
  } pn_sequence_t;

  typedef struct {
    octets_t     data;
    logic        bypass;
    logic [9:0]  sa;
    logic [63:0] pn;
    logic [6:0]  offset;
  } seen_frame_t;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A private xorshift generator keeps every run repeatable whatever the
  // simulator does with its own seed.
  logic [63:0] random_state = 64'h243F_6A88_85A3_08D3;

  function automatic logic [31:0] random_word();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h243F_6A88_85A3_08D3 ^ {32'h9E37_79B9, seed};
    repeat (8) void'(random_word());
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_long();
    return {random_word(), random_word()};
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Register encoding
  // --------------------------------------------------------------------------
  function automatic logic [15:0] port_address(int port, logic [11:0] offset);
    return ADDR_PORT + 16'(port * 16'h1000) + 16'(offset);
  endfunction

  function automatic logic [15:0] rule_address(int port, int rule, logic [11:0] field);
    return port_address(port, 12'(rule * 32) + field);
  endfunction

  function automatic logic [15:0] pn_address(int sa);
    return ADDR_PN + 16'(sa * 8);
  endfunction

  function automatic logic [31:0] rule_ctrl_word(rule_t rule);
    logic [31:0] word;
    word        = '0;
    word[0]     = rule.enable;
    word[1]     = rule.da_enable;
    word[2]     = rule.vid_enable;
    word[3]     = rule.pcp_enable;
    word[4]     = rule.etype_enable;
    word[13:8]  = rule.da_mask;
    word[22:16] = rule.sc;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Frame header, classifier and SecTAG
  // --------------------------------------------------------------------------
  function automatic header_t parse_header(octets_t data);
    header_t header;
    header.da    = {data[0], data[1], data[2], data[3], data[4], data[5]};
    header.vlan  = (data[12] == 8'h81) && (data[13] == 8'h00);
    header.pcp   = data[14][7:5];
    header.vid   = {data[14][3:0], data[15]};
    header.etype = header.vlan ? {data[16], data[17]} : {data[12], data[13]};
    return header;
  endfunction

  function automatic bit rule_matches(rule_t rule, header_t header);
    if (!rule.enable)
      return 0;
    if (rule.da_enable) begin
      for (int k = 0; k < 6; k++) begin
        if (rule.da_mask[k] && (rule.da[47 - 8 * k -: 8] != header.da[47 - 8 * k -: 8]))
          return 0;
      end
    end
    if (rule.vid_enable && (!header.vlan || (rule.vid != header.vid)))
      return 0;
    if (rule.pcp_enable && (!header.vlan || (rule.pcp != header.pcp)))
      return 0;
    if (rule.etype_enable && (rule.etype != header.etype))
      return 0;
    return 1;
  endfunction

  function automatic outcome_t protected_outcome(int sc, logic [63:0] sci, logic [63:0] word);
    outcome_t  outcome;
    sa_entry_t entry;
    entry                = sa_entry_t'(word);
    outcome.bypass       = 1'b0;
    outcome.sc           = 7'(sc);
    outcome.sa           = entry.sa_index[entry.an];
    outcome.tci          = {1'b0, entry.es, entry.sci_included, entry.scb, entry.e, entry.c, entry.an};
    outcome.sci_included = entry.sci_included;
    outcome.sci          = sci;
    outcome.offset       = entry.offset;
    outcome.clear_vlan   = entry.clear_vlan;
    return outcome;
  endfunction

  function automatic outcome_t bypass_outcome();
    outcome_t outcome;
    outcome        = '0;
    outcome.bypass = 1'b1;
    return outcome;
  endfunction

  function automatic int insertion_point(octets_t data, outcome_t outcome);
    header_t header;
    header = parse_header(data);
    return (outcome.clear_vlan && header.vlan) ? 16 : 12;
  endfunction

  // Output frame of a protected frame: SecTAG and SCI after the MAC
  // addresses, or after a clear VLAN tag
  function automatic octets_t build_output(octets_t data, outcome_t outcome, logic [63:0] pn);
    octets_t result;
    int      point;
    int      secure_length;
    if (outcome.bypass)
      return data;
    point         = insertion_point(data, outcome);
    secure_length = data.size() - point;
    for (int i = 0; i < point; i++)
      result.push_back(data[i]);
    result.push_back(8'h88);
    result.push_back(8'hE5);
    result.push_back(outcome.tci);
    result.push_back((secure_length < 48) ? 8'(secure_length) : 8'h00);
    result.push_back(pn[31:24]);
    result.push_back(pn[23:16]);
    result.push_back(pn[15:8]);
    result.push_back(pn[7:0]);
    if (outcome.sci_included) begin
      for (int k = 7; k >= 0; k--)
        result.push_back(outcome.sci[8 * k +: 8]);
    end
    for (int i = point; i < data.size(); i++)
      result.push_back(data[i]);
    return result;
  endfunction

  function automatic int output_beats(int length, outcome_t outcome);
    int tag;
    tag = outcome.bypass ? 0 : (outcome.sci_included ? 16 : 8);
    return (length + tag + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    string text;
    if (outcome.bypass)
      return "bypass";
    text = $sformatf("SC %0d SA %0d TCI %02h offset %0d", outcome.sc, outcome.sa, outcome.tci, outcome.offset);
    if (outcome.sci_included)
      text = {text, " SCI"};
    if (outcome.clear_vlan)
      text = {text, " clear-VLAN"};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------
  class secy_frame;
    int unsigned id;
    int          port;
    octets_t     data;
    longint      accept_cycle;
    outcome_t    outcomes[$];
    int          sa_list[$];
    bit          conflict;
    bit          unknown;

    function int beats();
      return (data.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function string text();
      return $sformatf("port %0d frame %0d (%0d bytes, accepted at cycle %0d)", port, id, data.size(),
                       accept_cycle);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Rule table version
  // --------------------------------------------------------------------------
  class rule_version;
    rule_t  rules[RULES_MAX];
    longint first_cycle;
    longint last_cycle;

    function rule_version copy();
      rule_version other;
      other       = new();
      other.rules = rules;
      other.first_cycle  = first_cycle;
      other.last_cycle = last_cycle;
      return other;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class secy_model;

    int unsigned rules_count = 16;
    int unsigned frame_count = 0;
    bit          verbose     = 0;

    // Port tables
    rule_version rule_history[PORTS][$];
    sc_version_t sc_history[PORTS][SC_COUNT][$];
    logic [31:0] sci_stage[PORTS];
    logic [31:0] sa_stage[PORTS];
    logic [31:0] read_capture[PORTS];

    // PN store
    pn_sequence_t pn_sequences[SA_COUNT][$];
    bit           pn_issued[SA_COUNT][longint unsigned];
    int           pn_port_last[PORTS][SA_COUNT];
    int           outstanding[PORTS][SA_COUNT];
    int           sequence_count = 0;
    logic [31:0]  pn_stage;
    logic [31:0]  pn_read_capture;
    logic [63:0]  pn_highest[SA_COUNT];
    longint       register_from[BANKS];
    longint       register_until[BANKS];

    // Register write in progress: its effect is taken from the access's
    // first cycle, and the old value is kept until its last
    bit           write_open;
    int           write_kind;
    int           write_port;
    int           write_index;

    // Threshold events
    logic [31:0] threshold_stage;
    logic [63:0] threshold;
    bit          threshold_known;
    bit          event_pending[BANKS];
    logic [9:0]  event_sa[BANKS];
    bit          event_overflow[BANKS];
    logic [31:0] threshold_capture;

    // Counters and scoreboard
    logic [31:0] count_protected[PORTS];
    logic [31:0] count_bypass[PORTS];
    logic [31:0] count_exhausted[PORTS];
    secy_frame   expected[PORTS][$];

    function new();
      rule_version first;
      for (int p = 0; p < PORTS; p++) begin
        first       = new();
        first.first_cycle  = 0;
        first.last_cycle = NEVER;
        for (int r = 0; r < RULES_MAX; r++)
          first.rules[r] = '0;
        rule_history[p].push_back(first);
        sci_stage[p]       = '0;
        sa_stage[p]        = '0;
        read_capture[p]    = '0;
        count_protected[p] = '0;
        count_bypass[p]    = '0;
        count_exhausted[p] = '0;
        for (int s = 0; s < SA_COUNT; s++) begin
          pn_port_last[p][s] = 0;
          outstanding[p][s]  = 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        register_from[b]  = NEVER;
        register_until[b] = NEVER;
        event_pending[b]  = 0;
        event_sa[b]       = '0;
        event_overflow[b] = 0;
      end
      for (int s = 0; s < SA_COUNT; s++)
        pn_highest[s] = '0;
      write_open        = 0;
      pn_stage          = '0;
      pn_read_capture   = '0;
      threshold_stage   = '0;
      threshold         = '0;
      threshold_known   = 1;
      threshold_capture = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Rule tables
    // ------------------------------------------------------------------------
    function rule_t current_rule(int port, int rule);
      return rule_history[port][$].rules[rule];
    endfunction

    function void push_rules(int port, rule_version version, longint start, longint finish);
      rule_history[port][$].last_cycle = finish;
      version.first_cycle                = start;
      version.last_cycle               = NEVER;
      rule_history[port].push_back(version);
      while ((rule_history[port].size() > 2) && (rule_history[port][1].last_cycle < start - 10000))
        void'(rule_history[port].pop_front());
    endfunction

    // A rule write answered with pslverr may or may not have taken effect,
    // so the version before it stays open until the next rule write ends
    function void rule_write_undecided(int port);
      if (rule_history[port].size() >= 2)
        rule_history[port][rule_history[port].size() - 2].last_cycle = NEVER;
    endfunction

    function void write_rule(int port, int rule, logic [4:0] field, logic [31:0] data, longint start,
                             longint finish);
      rule_version version;
      rule_t       value;
      version = rule_history[port][$].copy();
      value   = version.rules[rule];
      case (field)
        5'h00: value.da[31:0] = data;
        5'h04: value.da[47:32] = data[15:0];
        5'h08: begin
          value.enable       = data[0];
          value.da_enable    = data[1];
          value.vid_enable   = data[2];
          value.pcp_enable   = data[3];
          value.etype_enable = data[4];
          value.da_mask      = data[13:8];
          value.sc           = data[22:16];
        end
        5'h0C: begin
          value.vid = data[11:0];
          value.pcp = data[14:12];
        end
        5'h10: value.etype = data[15:0];
        default: return;
      endcase
      version.rules[rule] = value;
      push_rules(port, version, start, finish);
    endfunction

    // ------------------------------------------------------------------------
    // SC tables
    // ------------------------------------------------------------------------
    function sc_version_t current_sc(int port, int sc);
      sc_version_t version;
      if (sc_history[port][sc].size() == 0) begin
        version.sci   = '0;
        version.word  = '0;
        version.known = 0;
        version.first_cycle  = 0;
        version.last_cycle = NEVER;
        return version;
      end
      return sc_history[port][sc][$];
    endfunction

    function void push_sc(int port, int sc, logic [63:0] sci, logic [63:0] word, bit known, longint start,
                          longint finish);
      sc_version_t version;
      if (sc_history[port][sc].size() > 0)
        sc_history[port][sc][$].last_cycle = finish;
      version.sci   = sci;
      version.word  = word;
      version.known = known;
      version.first_cycle  = start;
      version.last_cycle = NEVER;
      sc_history[port][sc].push_back(version);
      while ((sc_history[port][sc].size() > 2) && (sc_history[port][sc][1].last_cycle < start - 10000))
        void'(sc_history[port][sc].pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // PN store
    // ------------------------------------------------------------------------
    function void pn_load(int sa, logic [63:0] value, longint start, longint finish, longint accept_from = 0);
      pn_sequence_t series;
      if (pn_sequences[sa].size() > 0)
        pn_sequences[sa][$].replaced = finish;
      sequence_count      = sequence_count + 1;
      series.id         = sequence_count;
      series.base       = value;
      series.next       = value;
      series.max_issued = '0;
      series.count      = 0;
      series.slack      = 0;
      series.lost       = 0;
      series.start      = start;
      series.replaced   = NEVER;
      series.accept_from = accept_from;
      pn_sequences[sa].push_back(series);
      while ((pn_sequences[sa].size() > 4) && (pn_sequences[sa][0].replaced < start - 100000))
        void'(pn_sequences[sa].pop_front());
    endfunction

    // A PN_HI write answered with pslverr may or may not have taken effect,
    // so the sequence that it replaced stays open
    function void pn_write_undecided(int sa);
      int last;
      last = pn_sequences[sa].size() - 2;
      if (last >= 0)
        pn_sequences[sa][last].replaced = NEVER;
    endfunction

    function bit pn_known(int sa);
      return pn_sequences[sa].size() > 0;
    endfunction

    function void note_register_access(int sa, longint start, longint finish);
      int bank;
      bank                 = sa % BANKS;
      register_from[bank]  = start;
      register_until[bank] = finish;
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i]) begin
          foreach (expected[p][i].sa_list[k]) begin
            if (((expected[p][i].sa_list[k] % BANKS) == bank) &&
                (expected[p][i].accept_cycle >= start - CONFLICT_WINDOW))
              expected[p][i].conflict = 1;
          end
        end
      end
    endfunction

    // Fetches that other ports may have made ahead of this port
    function int pn_window(int port, int sa);
      int window;
      window = 0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != port)
          window += outstanding[q][sa];
      end
      return window;
    endfunction

    // Sequences that a frame of this port accepted at this cycle may use
    function void pn_allowed(int port, int sa, longint accept, ref int list[$]);
      list.delete();
      for (int i = 0; i < pn_sequences[sa].size(); i++) begin
        if (pn_sequences[sa][i].id < pn_port_last[port][sa])
          continue;
        if ((i + 1 < pn_sequences[sa].size()) && (accept > pn_sequences[sa][i].replaced))
          continue;
        if (accept < pn_sequences[sa][i].accept_from)
          continue;
        list.push_back(i);
      end
    endfunction

    // A fetch may take any of the first numbers not yet issued, as many as
    // the fetches of other ports still outstanding allow
    function int pn_find(int port, int sa, logic [63:0] pn, longint accept);
      int           list[$];
      int           window;
      int           gap;
      pn_sequence_t series;
      if (pn == '0)
        return -1;
      if (pn_issued[sa].exists(pn))
        return -1;
      pn_allowed(port, sa, accept, list);
      window = pn_window(port, sa);
      for (int k = list.size() - 1; k >= 0; k--) begin
        series = pn_sequences[sa][list[k]];
        if (series.next == '0)
          continue;
        if ((pn < series.next) || ((pn - series.next) > 64'(window + series.slack + 64)))
          continue;
        gap = 0;
        for (logic [63:0] value = series.next; value != pn; value++)
          if (!pn_issued[sa].exists(value))
            gap++;
        if (gap <= window + series.slack)
          return list[k];
      end
      return -1;
    endfunction

    function string pn_expectation(int port, int sa, longint accept);
      int           list[$];
      pn_sequence_t series;
      string        text;
      pn_allowed(port, sa, accept, list);
      text = "";
      foreach (list[k]) begin
        series = pn_sequences[sa][list[k]];
        if (series.next == '0)
          text = {text, " exhausted"};
        else if (pn_window(port, sa) + series.slack == 0)
          text = {text, $sformatf(" %h", series.next)};
        else
          text = {text, $sformatf(" %h..+%0d", series.next, pn_window(port, sa) + series.slack)};
      end
      if (list.size() == 0)
        text = " none (SA never loaded)";
      return text;
    endfunction

    function void pn_issue(int port, int sa, logic [63:0] pn, int index);
      pn_sequence_t series;
      int           bank;
      series       = pn_sequences[sa][index];
      pn_issued[sa][pn] = 1;
      if (pn > pn_highest[sa])
        pn_highest[sa] = pn;
      series.count = series.count + 1;
      if ((series.count == 1) || (pn > series.max_issued))
        series.max_issued = pn;
      // With no other port's fetch outstanding, the numbers skipped below
      // this one were lost to a reset
      if (pn_window(port, sa) == 0) begin
        for (logic [63:0] value = series.next; value != pn; value++)
          if (!pn_issued[sa].exists(value))
            series.slack--;
        series.next = pn + 1;
      end else if (pn == series.next)
        series.next = pn + 1;
      while ((series.next != '0) && pn_issued[sa].exists(series.next))
        series.next = series.next + 1;
      pn_sequences[sa][index] = series;
      pn_port_last[port][sa]  = series.id;
      bank                    = sa % BANKS;
      if (threshold_known && (pn == threshold)) begin
        if (!event_pending[bank]) begin
          event_pending[bank] = 1;
          event_sa[bank]      = 10'(sa);
        end else
          event_overflow[bank] = 1;
      end
    endfunction

    function bit pn_may_drop(int port, int sa, longint accept);
      int           list[$];
      int           reach;
      pn_sequence_t series;
      pn_allowed(port, sa, accept, list);
      foreach (list[k]) begin
        series = pn_sequences[sa][list[k]];
        reach    = pn_window(port, sa) + series.slack;
        if (series.next == '0)
          return 1;
        if (64'(reach) > ~series.next)
          return 1;
      end
      return 0;
    endfunction

    function void pn_note_drop(int port, int sa, longint accept);
      int list[$];
      pn_allowed(port, sa, accept, list);
      foreach (list[k]) begin
        if (pn_sequences[sa][list[k]].next == '0) begin
          pn_port_last[port][sa] = pn_sequences[sa][list[k]].id;
          return;
        end
      end
    endfunction

    // Store contents expected once no fetch is in flight: low to low + slack
    function void pn_expect(int sa, output logic [63:0] low, output int slack);
      pn_sequence_t series;
      series = pn_sequences[sa][$];
      low      = series.next;
      slack    = series.slack;
    endfunction

    // PNs skipped by a sequence beyond those lost to a reset
    function string pn_holes(int sa);
      pn_sequence_t series;
      logic [63:0]  span;
      foreach (pn_sequences[sa][i]) begin
        series = pn_sequences[sa][i];
        if (series.count == 0)
          continue;
        span = series.max_issued - series.base + 1;
        if (span - 64'(series.count) > 64'(series.lost))
          return $sformatf("SA %0d issued %0d PNs from %h to %h, %0d skipped", sa, series.count,
                           series.base, series.max_issued, span - 64'(series.count));
      end
      return "";
    endfunction

    function logic [63:0] pn_max_issued(int sa);
      return pn_highest[sa];
    endfunction

    // ------------------------------------------------------------------------
    // Register writes, taken from the start to the end of the APB access
    // ------------------------------------------------------------------------
    function void write(logic [15:0] address, logic [31:0] data, longint start, longint finish);
      write_begin(address, data, start);
      write_end(finish);
    endfunction

    function void write_end(longint finish);
      int last;
      if (!write_open)
        return;
      write_open = 0;
      case (write_kind)
        1: begin
          for (int i = 0; i < rule_history[write_port].size() - 1; i++)
            if (rule_history[write_port][i].last_cycle == NEVER)
              rule_history[write_port][i].last_cycle = finish;
        end
        2: begin
          last = sc_history[write_port][write_index].size() - 2;
          if (last >= 0)
            sc_history[write_port][write_index][last].last_cycle = finish;
        end
        3: begin
          last = pn_sequences[write_index].size() - 2;
          if (last >= 0)
            pn_sequences[write_index][last].replaced = finish;
          register_until[write_index % BANKS] = finish;
        end
        default: ;
      endcase
    endfunction

    // Frames accepted shortly before a change may still meet it
    function void reclassify(int port, longint start);
      foreach (expected[port][i]) begin
        if (expected[port][i].accept_cycle + SC_WINDOW < start)
          continue;
        retire(expected[port][i]);
        classify(expected[port][i]);
        foreach (expected[port][i].sa_list[k])
          outstanding[port][expected[port][i].sa_list[k]]++;
      end
    endfunction

    function void write_begin(logic [15:0] address, logic [31:0] data, longint start);
      longint      finish;
      int          port;
      int          index;
      logic [11:0] offset;
      sc_version_t version;
      finish     = NEVER;
      write_open = 1;
      write_kind = 0;
      if (address >= ADDR_PORT) begin
        port   = int'((address - ADDR_PORT) >> 12);
        offset = address[11:0];
        if (port >= PORTS)
          return;
        write_port = port;
        if (offset < 12'h400) begin
          index = int'(offset >> 5);
          if ((index < int'(rules_count)) && (offset[4:0] <= 5'h10) && (offset[1:0] == 2'b00)) begin
            write_kind = 1;
            write_rule(port, index, offset[4:0], data, start, finish);
            reclassify(port, start);
          end
        end else if ((offset >= OFFSET_SCI) && (offset < OFFSET_SA)) begin
          index   = int'((offset - OFFSET_SCI) >> 3);
          version = current_sc(port, index);
          if (offset[2] == 1'b0)
            sci_stage[port] = data;
          else begin
            write_kind  = 2;
            write_index = index;
            push_sc(port, index, {data, sci_stage[port]}, version.word, version.known, start, finish);
            reclassify(port, start);
          end
        end else if (offset >= OFFSET_SA) begin
          index   = int'((offset - OFFSET_SA) >> 3);
          version = current_sc(port, index);
          if (offset[2] == 1'b0)
            sa_stage[port] = data;
          else begin
            write_kind  = 2;
            write_index = index;
            push_sc(port, index, version.sci, {data, sa_stage[port]}, 1, start, finish);
            reclassify(port, start);
          end
        end
      end else if ((address >= ADDR_PN) && (address < ADDR_PN + 16'h2000)) begin
        index = int'((address - ADDR_PN) >> 3);
        if (address[2] == 1'b0)
          pn_stage = data;
        else begin
          write_kind  = 3;
          write_index = index;
          pn_load(index, {data, pn_stage}, start, finish);
          note_register_access(index, start, finish);
        end
      end else if (address == ADDR_THRESH_LO)
        threshold_stage = data;
      else if (address == ADDR_THRESH_HI) begin
        threshold       = {data, threshold_stage};
        threshold_known = 1;
      end else if (address == ADDR_EVENT_CLEAR) begin
        for (int b = 0; b < BANKS; b++) begin
          if (data[b]) begin
            event_pending[b]  = 0;
            event_overflow[b] = 0;
          end
        end
      end
    endfunction

    // Expected read data where the model knows it; mask zero means unchecked
    function void read_expect(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
      int          port;
      int          index;
      logic [11:0] offset;
      sc_version_t version;
      logic [63:0] low;
      int          slack;
      value = '0;
      mask  = '0;
      if (address >= ADDR_PORT) begin
        port   = int'((address - ADDR_PORT) >> 12);
        offset = address[11:0];
        mask   = 32'hFFFF_FFFF;
        if (offset < 12'h400) begin
          index = int'(offset >> 5);
          if ((index < int'(rules_count)) && (offset[4:0] <= 5'h10) && (offset[1:0] == 2'b00)) begin
            case (offset[4:0])
              5'h00: value = current_rule(port, index).da[31:0];
              5'h04: value = {16'h0, current_rule(port, index).da[47:32]};
              5'h08: value = rule_ctrl_word(current_rule(port, index));
              5'h0C: value = {17'h0, current_rule(port, index).pcp, current_rule(port, index).vid};
              5'h10: value = {16'h0, current_rule(port, index).etype};
              default: value = '0;
            endcase
          end
        end else if (offset == OFFSET_CNT_PROTECTED)
          value = count_protected[port];
        else if (offset == OFFSET_CNT_BYPASS)
          value = count_bypass[port];
        else if (offset == OFFSET_CNT_EXHAUSTED)
          value = count_exhausted[port];
        else if (offset == OFFSET_PORT_INFO) begin
          value = 32'(rules_count);
          mask  = 32'h0000_00FF;
        end else if ((offset >= OFFSET_SCI) && (offset < OFFSET_SA)) begin
          index   = int'((offset - OFFSET_SCI) >> 3);
          version = current_sc(port, index);
          if (!version.known)
            mask = '0;
          if (offset[2] == 1'b0) begin
            value              = version.sci[31:0];
            read_capture[port] = version.sci[63:32];
          end else
            value = read_capture[port];
        end else if (offset >= OFFSET_SA) begin
          index   = int'((offset - OFFSET_SA) >> 3);
          version = current_sc(port, index);
          if (!version.known)
            mask = '0;
          if (offset[2] == 1'b0) begin
            value              = version.word[31:0];
            read_capture[port] = version.word[63:32];
          end else
            value = read_capture[port];
        end
      end else if ((address >= ADDR_PN) && (address < ADDR_PN + 16'h2000)) begin
        index = int'((address - ADDR_PN) >> 3);
        if (!pn_known(index))
          return;
        pn_expect(index, low, slack);
        if (address[2] == 1'b0) begin
          value           = low[31:0];
          pn_read_capture = low[63:32];
        end else
          value = pn_read_capture;
        mask = (slack == 0) ? 32'hFFFF_FFFF : 32'h0;
      end else if (address == ADDR_ID) begin
        value = ID_VALUE;
        mask  = 32'hFFFF_FFFF;
      end else if (address == ADDR_THRESH_LO) begin
        value             = threshold[31:0];
        threshold_capture = threshold[63:32];
        mask              = threshold_known ? 32'hFFFF_FFFF : 32'h0;
      end else if (address == ADDR_THRESH_HI) begin
        value = threshold_capture;
        mask  = threshold_known ? 32'hFFFF_FFFF : 32'h0;
      end else if (address == ADDR_EVENT_OVERFLOW) begin
        for (int b = 0; b < BANKS; b++)
          value[b] = event_overflow[b];
        mask = 32'hFFFF_FFFF;
      end else if (address == ADDR_EVENT_CLEAR) begin
        mask = 32'hFFFF_FFFF;
      end else if (address == ADDR_IRQ_STATUS) begin
        for (int b = 0; b < BANKS; b++)
          value[b] = event_pending[b];
        mask = 32'hFFFF_FFFF;
      end else if ((address >= ADDR_EVENT_SA) && (address < ADDR_EVENT_SA + 16'h0020)) begin
        index = int'((address - ADDR_EVENT_SA) >> 2);
        value = {event_pending[index], 21'h0, event_sa[index]};
        mask  = event_pending[index] ? 32'hFFFF_FFFF : 32'hFFFF_FC00;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Classification of an accepted frame
    // ------------------------------------------------------------------------
    function void classify(secy_frame frame);
      header_t     header;
      int          winner;
      int          sc_list[$];
      bit          bypass;
      longint      accept;
      outcome_t    outcome;
      sc_version_t version;
      bit          present;
      header = parse_header(frame.data);
      accept = frame.accept_cycle;
      bypass = 0;
      foreach (rule_history[frame.port][i]) begin
        if ((rule_history[frame.port][i].first_cycle > accept + RULE_WINDOW) ||
            (rule_history[frame.port][i].last_cycle < accept))
          continue;
        winner = -1;
        for (int r = 0; r < int'(rules_count); r++) begin
          if (rule_matches(rule_history[frame.port][i].rules[r], header)) begin
            winner = r;
            break;
          end
        end
        if (winner < 0)
          bypass = 1;
        else begin
          present = 0;
          foreach (sc_list[k])
            if (sc_list[k] == int'(rule_history[frame.port][i].rules[winner].sc))
              present = 1;
          if (!present)
            sc_list.push_back(int'(rule_history[frame.port][i].rules[winner].sc));
        end
      end
      frame.outcomes.delete();
      if (bypass)
        frame.outcomes.push_back(bypass_outcome());
      foreach (sc_list[k]) begin
        if (sc_history[frame.port][sc_list[k]].size() == 0) begin
          frame.unknown = 1;
          continue;
        end
        foreach (sc_history[frame.port][sc_list[k]][i]) begin
          version = sc_history[frame.port][sc_list[k]][i];
          if ((version.first_cycle > accept + SC_WINDOW) || (version.last_cycle < accept))
            continue;
          if (!version.known) begin
            frame.unknown = 1;
            continue;
          end
          outcome = protected_outcome(sc_list[k], version.sci, version.word);
          present = 0;
          foreach (frame.outcomes[j])
            if (frame.outcomes[j] == outcome)
              present = 1;
          if (!present)
            frame.outcomes.push_back(outcome);
        end
      end
      frame.sa_list.delete();
      foreach (frame.outcomes[j]) begin
        if (frame.outcomes[j].bypass)
          continue;
        present = 0;
        foreach (frame.sa_list[k])
          if (frame.sa_list[k] == int'(frame.outcomes[j].sa))
            present = 1;
        if (!present)
          frame.sa_list.push_back(int'(frame.outcomes[j].sa));
        if (!pn_known(int'(frame.outcomes[j].sa)))
          frame.unknown = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    function void accept(secy_frame frame);
      int bank;
      frame_count = frame_count + 1;
      frame.id    = frame_count;
      classify(frame);
      foreach (frame.sa_list[k]) begin
        outstanding[frame.port][frame.sa_list[k]]++;
        bank = frame.sa_list[k] % BANKS;
        if ((frame.accept_cycle >= register_from[bank] - CONFLICT_WINDOW) &&
            (frame.accept_cycle <= register_until[bank] + 4))
          frame.conflict = 1;
        for (int q = 0; q < PORTS; q++) begin
          if (q == frame.port)
            continue;
          foreach (expected[q][i]) begin
            if (expected[q][i].accept_cycle < frame.accept_cycle - CONFLICT_WINDOW)
              continue;
            foreach (expected[q][i].sa_list[j]) begin
              if ((expected[q][i].sa_list[j] % BANKS) == bank) begin
                expected[q][i].conflict = 1;
                frame.conflict          = 1;
              end
            end
          end
        end
      end
      // A frame queued behind a delayed frame of its own port is delayed too
      if (expected[frame.port].size() > 0) begin
        if (expected[frame.port][$].conflict &&
            (expected[frame.port][$].accept_cycle >= frame.accept_cycle - CONFLICT_WINDOW))
          frame.conflict = 1;
      end
      expected[frame.port].push_back(frame);
    endfunction

    function void retire(secy_frame frame);
      foreach (frame.sa_list[k])
        outstanding[frame.port][frame.sa_list[k]]--;
    endfunction

    function bit may_drop(secy_frame frame);
      foreach (frame.outcomes[j]) begin
        if (!frame.outcomes[j].bypass && pn_may_drop(frame.port, int'(frame.outcomes[j].sa), frame.accept_cycle))
          return 1;
      end
      return 0;
    endfunction

    function void drop(secy_frame frame);
      if (verbose)
        $display("NOTE %s dropped", frame.text());
      foreach (frame.outcomes[j]) begin
        if (!frame.outcomes[j].bypass)
          pn_note_drop(frame.port, int'(frame.outcomes[j].sa), frame.accept_cycle);
      end
      retire(frame);
      count_exhausted[frame.port]++;
    endfunction

    // First difference between an output frame and one outcome, or ""
    function string compare(secy_frame frame, outcome_t outcome, seen_frame_t seen, output int index);
      octets_t want;
      index = -1;
      if (outcome.bypass) begin
        if (!seen.bypass)
          return "out_bypass 0, expected 1";
        if ((seen.sa != '0) || (seen.pn != '0) || (seen.offset != '0))
          return $sformatf("bypass descriptor SA %0d PN %h offset %0d, expected all zero", seen.sa, seen.pn,
                           seen.offset);
        want = frame.data;
      end else begin
        if (seen.bypass)
          return $sformatf("out_bypass 1, expected %s", outcome_text(outcome));
        if (seen.sa != outcome.sa)
          return $sformatf("out_sa %0d, expected %0d", seen.sa, outcome.sa);
        if (seen.offset != outcome.offset)
          return $sformatf("out_offset %0d, expected %0d", seen.offset, outcome.offset);
        index = pn_find(frame.port, int'(outcome.sa), seen.pn, frame.accept_cycle);
        want  = build_output(frame.data, outcome, seen.pn);
      end
      if (seen.data.size() != want.size())
        return $sformatf("%0d bytes out, expected %0d", seen.data.size(), want.size());
      foreach (want[i]) begin
        if (seen.data[i] !== want[i])
          return $sformatf("byte %0d is %02h, expected %02h", i, seen.data[i], want[i]);
      end
      if (!outcome.bypass && (index < 0))
        if (pn_issued[outcome.sa].exists(seen.pn))
        return $sformatf("out_pn %h on SA %0d was issued before", seen.pn, outcome.sa);
      else
        return $sformatf("out_pn %h on SA %0d, expected%s", seen.pn, outcome.sa,
                         pn_expectation(frame.port, int'(outcome.sa), frame.accept_cycle));
      return "";
    endfunction

    // Match one output frame; returns "" or the reason it fails
    function string observe(int port, seen_frame_t seen, output secy_frame matched);
      secy_frame frame;
      string     first_error;
      string     error;
      int        index;
      int        best;
      matched     = null;
      first_error = "";
      while (expected[port].size() > 0) begin
        frame = expected[port][0];
        best  = -1;
        error = "";
        foreach (frame.outcomes[j]) begin
          error = compare(frame, frame.outcomes[j], seen, index);
          if (error == "") begin
            best = j;
            break;
          end
        end
        if (best >= 0) begin
          void'(expected[port].pop_front());
          if (frame.outcomes[best].bypass)
            count_bypass[port]++;
          else begin
            count_protected[port]++;
            retire(frame);
            pn_issue(port, int'(frame.outcomes[best].sa), seen.pn, index);
            matched = frame;
            return "";
          end
          retire(frame);
          matched = frame;
          return "";
        end
        if (first_error == "") begin
          if (frame.outcomes.size() == 0)
            first_error = $sformatf("%s has no expected outcome", frame.text());
          else
            first_error = $sformatf("%s, expected %s: %s", frame.text(), outcome_text(frame.outcomes[0]),
                                    error);
        end
        if (!may_drop(frame)) begin
          void'(expected[port].pop_front());
          retire(frame);
          return first_error;
        end
        void'(expected[port].pop_front());
        drop(frame);
      end
      if (first_error != "")
        return first_error;
      return $sformatf("port %0d output frame of %0d bytes with no frame left to match (SA %0d PN %h)", port,
                       seen.data.size(), seen.sa, seen.pn);
    endfunction

    // At rest, every frame still expected must be one the store may drop
    function string settle(int port);
      secy_frame frame;
      while (expected[port].size() > 0) begin
        frame = expected[port][0];
        void'(expected[port].pop_front());
        if (!may_drop(frame)) begin
          retire(frame);
          return $sformatf("%s never left, expected %s", frame.text(), outcome_text(frame.outcomes[0]));
        end
        drop(frame);
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Resets and memory test
    // ------------------------------------------------------------------------
    // Core reset: frames in flight are lost, possibly after their fetch
    function void core_reset(longint now);
      rule_version version;
      for (int p = 0; p < PORTS; p++) begin
        while (expected[p].size() > 0) begin
          foreach (expected[p][0].sa_list[k]) begin
            foreach (pn_sequences[expected[p][0].sa_list[k]][i]) begin
              pn_sequences[expected[p][0].sa_list[k]][i].slack++;
              pn_sequences[expected[p][0].sa_list[k]][i].lost++;
            end
          end
          retire(expected[p][0]);
          void'(expected[p].pop_front());
        end
        version = rule_history[p][$].copy();
        for (int r = 0; r < RULES_MAX; r++)
          version.rules[r].enable = 1'b0;
        push_rules(p, version, now, now);
        count_protected[p] = '0;
        count_bypass[p]    = '0;
        count_exhausted[p] = '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        event_pending[b]  = 0;
        event_overflow[b] = 0;
        event_sa[b]       = '0;
      end
      threshold         = '0;
      threshold_known   = 1;
      pn_read_capture   = '0;
      threshold_capture = '0;
    endfunction

    // March C- leaves every word of every SRAM zero
    function void memory_test(longint start, longint finish, bit complete);
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SC_COUNT; s++)
          push_sc(p, s, '0, '0, complete, start + SC_WINDOW, finish);
      end
      for (int s = 0; s < SA_COUNT; s++) begin
        if (complete)
          pn_load(s, '0, start, finish, start);
        else
          pn_sequences[s].delete();
      end
    endfunction

  endclass

endpackage
