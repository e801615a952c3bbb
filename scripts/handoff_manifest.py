#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def expected_files(level):
    files = [(f"{level}.gds", "gds", "-"), (f"{level}.lef", "lef", "-"), (f"{level}.v", "netlist", "-")]
    files += [(f"{level}_{corner}.lib", "liberty", corner) for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", "spef", corner) for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", "sdc", mode) for mode in MODES]
    return files


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size)


def whole_text(path):
    with open(path, "rb") as stream:
        return stream.read().decode("latin-1")


# CONTENT
# A file is taken only if it holds the level by name, so that a view of the other level or a cut-off
# file is not listed.
def content_fault(path, kind, level):
    if kind == "gds":
        return None if head(path, 4) == b"\x00\x06\x00\x02" else "no GDS header record"
    if kind == "lef":
        text = whole_text(path)
        if f"MACRO {level}\n" not in text or f"END {level}\n" not in text:
            return f"no complete MACRO {level}"
        return None
    if kind == "liberty":
        text = whole_text(path)
        if not text.startswith("library (") or f'cell ("{level}")' not in text:
            return f"no Liberty cell {level}"
        if text.count("{") != text.count("}"):
            return "unbalanced braces, the library is cut off"
        return None
    if kind == "netlist":
        text = whole_text(path)
        if f"module {level} (" not in text or not text.rstrip().endswith("endmodule"):
            return f"no complete module {level}"
        return None
    if kind == "spef":
        if f'*DESIGN "{level}"'.encode() not in head(path, 4096):
            return f"no *DESIGN {level}"
        return None
    if kind == "sdc":
        text = whole_text(path)
        if f"current_design {level}\n" not in text or "create_clock" not in text:
            return f"no clock for {level}"
        return None
    return f"unknown kind {kind}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def checkout_commit(paths):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True, check=True)
    return commit.stdout.strip() + ("+local" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--database", required=True, help="the level's final database")
    parser.add_argument("--run", default="", help="the run in runs/ that built the database")
    parser.add_argument("--commit", default="", help="the commit that the run was built from")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=ORIGIN",
                        help="a hand-off file and the build file that it copies")
    parser.add_argument("--written", action="append", default=[], metavar="FILE=SCRIPT,INPUT...",
                        help="a hand-off file, the script that wrote it from the database and the files it read")
    options = parser.parse_args()

    # A failed run must not leave an earlier manifest beside new files.
    manifest = os.path.join(options.folder, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)

    faults = []
    if not os.path.isfile(options.database):
        faults.append(f"no database at {options.database}")
    if not options.commit:
        faults.append(f"no commit given for the run of {options.level}")
    origins = {}
    for entry, made in [(entry, "copied") for entry in options.source] + [(entry, "written") for entry in options.written]:
        name, _, origin = entry.partition("=")
        if not origin:
            faults.append(f"{entry} names no origin")
        origins[name] = (made, origin)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # RUN AND COMMITS
    # Copied files carry the commit of the run that built them. Files that the hand-off writes from the
    # database carry the checkout's, marked +local where their script or its inputs differ from it.
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(options.database)).strftime("%Y-%m-%dT%H:%M")
    run = options.run or f"{os.path.dirname(os.path.dirname(options.database))}@{stamp}"

    rows = []
    for name, kind, view in expected_files(options.level):
        path = os.path.join(options.folder, name)
        if name not in origins:
            faults.append(f"{name} has no origin")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
            continue
        fault = content_fault(path, kind, options.level)
        if fault:
            faults.append(f"{path}: {fault}")
            continue
        made, origin = origins[name]
        commit = options.commit if made == "copied" else checkout_commit(origin.split(","))
        rows.append((name, kind, view, str(os.path.getsize(path)), digest(path), run, commit, f"{made}:{origin}"))
    extra = sorted(set(os.listdir(options.folder)) - {name for name, _, _ in expected_files(options.level)} - {"MANIFEST"})
    for name in extra:
        faults.append(f"{name} in {options.folder} is not a hand-off file")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # MANIFEST
    header = ("file", "kind", "view", "bytes", "sha256", "run", "commit", "origin")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"# Hand-off manifest of {options.level}, written by scripts/handoff_manifest.py.",
        f"# Database {options.database} ({stamp}) of run {run}, built at commit {options.commit}.",
        "# The kit has one set of extraction rules, so the SPEF of every corner holds the same extraction.",
        "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(),
    ]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest of {options.level}: {len(rows)} files, run {run}, in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
