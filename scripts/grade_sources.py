#!/usr/bin/env python3
# ============================================================================
# grade_sources.py : the 125 MHz grade's copies of the RTL and the flow
# ============================================================================
"""Write the grade's copies of the frozen RTL and of the layout scripts.

rtl:  copies the frozen RTL files (or the bench's or the model's) into OUT
      and applies each patch to the copies (unified diffs against the
      repository root, applied with -p1). A patch that does not apply
      exactly fails. A file that a patch adds beside the copies is kept.
flow: copies every file of the base's flow folder into OUT, and appends the
      grade's settings to the copy of common.tcl, so that the base's stage
      scripts run unchanged with the grade's values.
eco:  copies the ECO's scripts into OUT/eco with the grade's ECO settings
      appended to their common.tcl, puts the grade's flow settings beside
      them in OUT/flow, and writes OUT/eco.mk, the ECO's make include with
      its script paths pointed at the copies.

A file is written only when its content changes, so that make redoes only
the stages whose inputs changed. Files in OUT that are no longer produced
are removed.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile


def write_if_changed(path, data):
    if os.path.exists(path):
        with open(path, "rb") as handle:
            if handle.read() == data:
                return False
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "wb") as handle:
        handle.write(data)
    os.replace(path + ".new", path)
    return True


def sync(out, files):
    """files: {name: bytes}. Writes them into out and removes others."""
    os.makedirs(out, exist_ok=True)
    changed = []
    for name, data in sorted(files.items()):
        if write_if_changed(os.path.join(out, name), data):
            changed.append(name)
    for name in sorted(os.listdir(out)):
        path = os.path.join(out, name)
        if name not in files and os.path.isfile(path):
            os.remove(path)
            changed.append(name + " (removed)")
    return changed


def rtl(arguments):
    with tempfile.TemporaryDirectory() as work:
        names = []
        for source in arguments.files:
            target = os.path.join(work, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            names.append(source)
        if len({os.path.basename(name) for name in names}) != len(names):
            sys.exit("grade_sources: two RTL files share a name")
        for patch in arguments.patch:
            with open(patch, "rb") as handle:
                result = subprocess.run(
                    ["patch", "-p1", "--forward", "--no-backup-if-mismatch",
                     "--reject-file=-", "-F", "0", "-d", work],
                    stdin=handle, capture_output=True, text=True)
            if result.returncode != 0:
                sys.stdout.write(result.stdout)
                sys.stderr.write(result.stderr)
                sys.exit(f"grade_sources: {patch} does not apply to the frozen RTL")
            print(f"grade_sources: applied {patch}")
            for line in result.stdout.splitlines():
                if "offset" in line or "fuzz" in line:
                    sys.exit(f"grade_sources: {patch} applies only with {line.strip()}")
        files = {}
        for name in names:
            with open(os.path.join(work, name), "rb") as handle:
                files[os.path.basename(name)] = handle.read()

        # files that a patch adds beside the copies
        folders = {os.path.dirname(name) for name in names}
        for folder in sorted(folders):
            for name in sorted(os.listdir(os.path.join(work, folder))):
                path = os.path.join(work, folder, name)
                if os.path.isfile(path) and name not in files:
                    with open(path, "rb") as handle:
                        files[name] = handle.read()
    changed = sync(arguments.out, files)
    print(f"grade_sources: {len(files)} RTL files in {arguments.out}, "
          f"{len(changed)} rewritten")


def flow(arguments):
    files = {}
    for name in sorted(os.listdir(arguments.base)):
        path = os.path.join(arguments.base, name)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                files[name] = handle.read()
    if "common.tcl" not in files:
        sys.exit(f"grade_sources: {arguments.base} has no common.tcl")
    with open(arguments.settings, "rb") as handle:
        settings = handle.read()
    banner = (b"\n# ----------------------------------------------------------------------------\n"
              b"# Settings of the 125 MHz grade, appended by scripts/grade_sources.py from "
              + arguments.settings.encode() + b"\n"
              b"# ----------------------------------------------------------------------------\n\n")
    files["common.tcl"] = files["common.tcl"] + banner + settings
    changed = sync(arguments.out, files)
    print(f"grade_sources: {len(files)} flow files in {arguments.out}, "
          f"{len(changed)} rewritten")


def appended(base, settings_path):
    with open(settings_path, "rb") as handle:
        settings = handle.read()
    banner = (b"\n# ----------------------------------------------------------------------------\n"
              b"# Settings of the 125 MHz grade, appended by scripts/grade_sources.py from "
              + settings_path.encode() + b"\n"
              b"# ----------------------------------------------------------------------------\n\n")
    return base + banner + settings


def eco(arguments):
    scripts = {}
    for name in sorted(os.listdir(arguments.base)):
        path = os.path.join(arguments.base, name)
        if os.path.isfile(path) and name.endswith(".tcl"):
            with open(path, "rb") as handle:
                scripts[name] = handle.read()
    if "common.tcl" not in scripts:
        sys.exit(f"grade_sources: {arguments.base} has no common.tcl")
    scripts["common.tcl"] = appended(scripts["common.tcl"], arguments.settings)
    with open(arguments.flow_common, "rb") as handle:
        flow_common = handle.read()

    # Script paths in the make include start with the folder's name. The ECO's
    # output folder, $(BUILD)/eco, is not followed by a slash and stays.
    with open(arguments.makefile) as handle:
        text = handle.read()
    folder = os.path.basename(os.path.normpath(arguments.base))
    target = os.path.join(arguments.out, folder) + "/"
    text, count = re.subn(r"(?<![\w/$(.])" + re.escape(folder) + "/", target, text)
    if count == 0:
        sys.exit(f"grade_sources: {arguments.makefile} names no script under {folder}/")
    header = (f"# Written by scripts/grade_sources.py from {arguments.makefile}, with "
              f"{count} script paths\n# pointed at {target}")
    for old, new in arguments.substitute:
        found = text.count(old)
        if found == 0:
            sys.exit(f"grade_sources: {arguments.makefile} does not hold {old}")
        text = text.replace(old, new)
        header += f", and {old} read as {new}"
    header += "\n\n"

    changed = sync(os.path.join(arguments.out, folder), scripts)
    changed += sync(os.path.join(arguments.out, "flow"), {"common.tcl": flow_common})
    if write_if_changed(os.path.join(arguments.out, "eco.mk"), (header + text).encode()):
        changed.append("eco.mk")
    print(f"grade_sources: {len(scripts)} ECO scripts in {arguments.out}, "
          f"{count} paths moved, {len(changed)} files rewritten")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("rtl", help="patched copy of the frozen RTL")
    one.add_argument("--out", required=True)
    one.add_argument("--patch", action="append", default=[])
    one.add_argument("files", nargs="+")
    two = commands.add_parser("flow", help="copy of the flow with the grade's settings")
    two.add_argument("--out", required=True)
    two.add_argument("--base", default="flow")
    two.add_argument("--settings", required=True)
    three = commands.add_parser("eco", help="copy of the ECO's scripts with the grade's settings")
    three.add_argument("--out", required=True)
    three.add_argument("--base", default="eco")
    three.add_argument("--makefile", default="eco/eco.mk")
    three.add_argument("--flow-common", required=True, help="the grade's copy of flow/common.tcl")
    three.add_argument("--settings", required=True)
    three.add_argument("--substitute", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                       help="text of the make include to read otherwise")
    arguments = parser.parse_args()
    {"rtl": rtl, "flow": flow, "eco": eco}[arguments.command](arguments)


if __name__ == "__main__":
    main()
