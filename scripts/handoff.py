# ----------------------------------------------------------------------------
# handoff.py : hand-off GDS, parasitics and manifest of one level
# ----------------------------------------------------------------------------
# Usage: handoff.py gds LEVEL INPUT.gds OUTPUT.gds [--partition PARTITION.gds]
#        handoff.py parasitics LEVEL DATABASE OUTPUT_PREFIX [--signoff DIR] [--threads N]
#        handoff.py manifest LEVEL FOLDER --source NAME=PATH ... [--signoff DIR]

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
PARTITION = "secy_port"
PARTITION_COPIES = 4


def stop(detail):
    print(f"handoff.py: {detail}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"input {path} is missing or empty")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ============================================================================
# GDS
# ============================================================================

# Shapes of a cell and of every cell below it, by cell name and layer
def shape_counts(layout, cell):
    counts = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = child.shapes(layer).size()
            if shapes:
                info = layout.get_info(layer)
                counts[(child.name, info.layer, info.datatype)] = shapes
    return counts


def gds(arguments):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(readable(arguments.input))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.level]:
        stop(f"{arguments.input} has top cells {tops}, expected {arguments.level} alone")
    top = layout.cell(arguments.level)
    if top.bbox().empty():
        stop(f"{arguments.input} holds no shapes")

    # The top's GDS must hold every partition copy with the partition's own
    # layout, not an empty cell or an older partition.
    if arguments.partition:
        partition = layout.cell(PARTITION)
        if partition is None:
            stop(f"{arguments.input} has no {PARTITION} cell")
        copies = sum(1 for instance in top.each_inst()
                     if instance.cell_index == partition.cell_index()
                     for _ in range(instance.size()))
        if copies != PARTITION_COPIES:
            stop(f"{arguments.input} places {copies} copies of {PARTITION}, expected {PARTITION_COPIES}")
        reference = kdb.Layout()
        reference.read(readable(arguments.partition))
        expected = shape_counts(reference, reference.cell(PARTITION))
        # scripts/partition_gds.py gives the partition's via cells the
        # prefix "secy_port_" for the merge; they are compared under their
        # own names
        merged = {}
        for (name, layer, datatype), count in shape_counts(layout, partition).items():
            if name.startswith(PARTITION + "_"):
                name = name[len(PARTITION) + 1:]
            key = (name, layer, datatype)
            if key in merged:
                stop(f"{arguments.input}: cell {name} stands under {PARTITION} both with and without the prefix {PARTITION}_")
            merged[key] = count
        if merged != expected:
            differing = sorted(key for key in set(merged) | set(expected)
                               if merged.get(key) != expected.get(key))
            stop(f"{PARTITION} in {arguments.input} differs from {arguments.partition} "
                 f"in {len(differing)} cell layers, first {differing[0]}: "
                 f"{merged.get(differing[0], 0)} against {expected.get(differing[0], 0)} shapes")
        print(f"handoff.py: {copies} copies of {PARTITION} merged, "
              f"{sum(merged.values())} shapes in {len(merged)} cell layers as in {arguments.partition}")

    shutil.copyfile(arguments.input, arguments.output)
    print(f"handoff.py: {arguments.output} from {arguments.input}")


# ============================================================================
# Parasitics
# ============================================================================

# A sign-off output folder serves only if its report names this very
# database among its inputs.
def signoff_parasitics(folder, database_sha):
    if not folder:
        return None, "no sign-off folder given"
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return None, f"{report} does not exist"
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    if database_sha not in inputs.values():
        return None, f"{report} does not list the database among its inputs"
    files = {corner: os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS}
    absent = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        return None, f"{absent[0]} is missing or empty"
    return files, f"sign-off run {folder}"


def parasitics(arguments):
    database = readable(arguments.database)
    files, reason = signoff_parasitics(arguments.signoff, sha256(database))
    if files:
        for corner in CORNERS:
            shutil.copyfile(files[corner], f"{arguments.output}_{corner}.spef")
        print(f"handoff.py: SPEF of {arguments.level} from the {reason}")
        return

    # ASAP7 has one set of extraction rules, so one extraction serves all
    # three corners.
    print(f"handoff.py: extracting {arguments.level}, because {reason}")
    extracted = f"{arguments.output}_{CORNERS[0]}.spef"
    environment = dict(os.environ, VIEW="spef", LEVEL=arguments.level, DATABASE=database,
                       OUTPUT=extracted, PLATFORM_DIR=arguments.platform)
    command = ["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads),
               "scripts/handoff_views.tcl"]
    if subprocess.run(command, env=environment).returncode != 0:
        stop(f"extraction of {database} failed")
    readable(extracted)
    for corner in CORNERS[1:]:
        shutil.copyfile(extracted, f"{arguments.output}_{corner}.spef")


# ============================================================================
# Manifest
# ============================================================================

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def manifest(arguments):
    folder = arguments.folder
    names = sorted(name for name in os.listdir(folder)
                   if name.startswith(arguments.level) and os.path.isfile(os.path.join(folder, name)))
    if not names:
        stop(f"{folder} holds no view of {arguments.level}")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    sources = []
    for entry in arguments.source:
        name, _, path = entry.partition("=")
        sources.append((name, os.path.abspath(readable(path)), sha256(path)))

    checksums = {name: sha256(os.path.join(folder, name)) for name in names}
    files, reason = signoff_parasitics(arguments.signoff, sources[0][2])
    if files and all(checksums.get(f"{arguments.level}_{corner}.spef") == sha256(files[corner])
                     for corner in CORNERS):
        origin = reason
    else:
        origin = f"extracted from the database ({reason})"

    lines = [
        f"{arguments.level} hand-off views",
        "",
        f"commit      {commit}{' with uncommitted changes' if changed else ''}",
        f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff",
        f"parasitics  {origin}",
        "",
    ]
    for name, path, digest in sources:
        lines.append(f"source      {name:<9} {digest}  {path}")
    lines += ["", f"{'sha256':<64}  {'bytes':>11}  file"]
    for name in names:
        lines.append(f"{checksums[name]}  {os.path.getsize(os.path.join(folder, name)):>11}  {name}")

    with open(os.path.join(folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "SHA256SUMS"), "w") as stream:
        stream.writelines(f"{checksums[name]}  {name}\n" for name in names)
    print("\n".join(lines[:6]))
    print(f"handoff.py: {len(names)} files in {folder}/manifest.txt")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("gds")
command.add_argument("level")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--partition")
command.set_defaults(run=gds)

command = commands.add_parser("parasitics")
command.add_argument("level")
command.add_argument("database")
command.add_argument("output")
command.add_argument("--signoff")
command.add_argument("--platform", required=True)
command.add_argument("--threads", type=int, default=2)
command.set_defaults(run=parasitics)

command = commands.add_parser("manifest")
command.add_argument("level")
command.add_argument("folder")
command.add_argument("--source", action="append", required=True,
                     help="NAME=PATH of an input, the database first")
command.add_argument("--signoff")
command.set_defaults(run=manifest)

arguments = parser.parse_args()
arguments.run(arguments)
