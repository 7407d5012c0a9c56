# ----------------------------------------------------------------------------
# check_ir.py : static IR drop of both levels against the split
# ----------------------------------------------------------------------------
# Usage: python3 scripts/check_ir.py [PORT_REPORT.json TOP_REPORT.json]

import json
import re
import sys

# ============================================================================
# Targets
# ============================================================================

REPORTS = {"secy_port": "build/signoff/secy_port/report.json",
           "secy_top": "build/signoff/secy_top/report.json"}

# Sign-off measures the drop at the workload's power. The limit holds at
# 1.25 times that power, and the drop scales with the current.
POWER_SCALE = 1.25
TOTAL_MAX_PCT = 3.0
SHARE_MAX_PCT = {"secy_port": 0.4, "secy_top": 2.0}

DROP = re.compile(r"^\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*%")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ============================================================================
# Figures
# ============================================================================

# Drop on each rail as a share of the supply, from the items drop/NET of
# the check ir. An item without a number fails, whatever its status.
def drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        check(f"report {level}", False, f"{path} cannot be read ({error})")
        return {}

    found = report.get("top") or report.get("name")
    if found != level:
        check(f"report {level}", False, f"{path} is the report of {found}")
        return {}
    power = report.get("figures", {}).get("power_mw")
    ir = report.get("checks", {}).get("ir")
    if ir is None or not isinstance(power, (int, float)):
        check(f"report {level}", False,
              f"{path} has {'no' if ir is None else 'an'} ir check and "
              f"{'no workload power' if not isinstance(power, (int, float)) else f'{power} mW'}")
        return {}
    # "open" is a check that ran and failed with a pending row
    if ir.get("status") not in ("pass", "fail", "open"):
        notes = "; ".join(ir.get("notes", []))[:200]
        check(f"report {level}", False, f"the ir check did not run ({ir.get('status')}) {notes}")
        return {}

    rails = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            check(f"ir {level} {name[5:]}", False, f"no figure ({item.get('text', '')[:120]})")
            continue
        rails[name[5:]] = float(match.group(1))
    if not rails:
        check(f"report {level}", False, f"{path} has no drop/NET item in its ir check")
        return {}
    print(f"check_ir: {level} at {power:.2f} mW from {path}")
    return rails


# ============================================================================
# Split and total
# ============================================================================

paths = sys.argv[1:] or list(REPORTS.values())
if len(paths) != 2:
    print("usage: check_ir.py [PORT_REPORT.json TOP_REPORT.json]")
    sys.exit(2)

measured = {level: drops(level, path) for level, path in zip(REPORTS, paths)}

for level, rails in measured.items():
    for rail, drop in sorted(rails.items()):
        check(f"ir {level} {rail}", drop <= SHARE_MAX_PCT[level],
              f"{drop:.3f}% at the workload's power, at most {SHARE_MAX_PCT[level]:.1f}%")

port, top = measured["secy_port"], measured["secy_top"]
if port and top:
    for rail in sorted(port.keys() | top.keys()):
        if rail not in port or rail not in top:
            check(f"ir total {rail}", False, f"measured at one level only ({'secy_port' if rail in port else 'secy_top'})")
            continue
        total = POWER_SCALE * (port[rail] + top[rail])
        check(f"ir total {rail}", total <= TOTAL_MAX_PCT,
              f"{total:.3f}% at {POWER_SCALE} times the workload's power "
              f"({POWER_SCALE * port[rail]:.3f}% partition + {POWER_SCALE * top[rail]:.3f}% top), "
              f"at most {TOTAL_MAX_PCT:.0f}%")

failed = results.count(False)
print(f"check_ir: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
