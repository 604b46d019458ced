#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

DECLARATION = re.compile(r"^(\s*module\s+)([A-Za-z_]\w*)")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s*(?:#|[A-Za-z_]\w*\s*\())")


def strip_comment(line):
    return line.split("//", 1)[0]


def declared_modules(paths):
    names = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                match = DECLARATION.match(strip_comment(line))
                if match:
                    names[match.group(2)] = path
    return names


# RENAMING
# Only declarations and instantiation sites are touched, because some module names (capture,
# kalman) are also signal names inside the RTL.
def rename(text, names, prefix):
    declarations = 0
    instances = 0
    lines = []
    for line in text.splitlines(keepends=True):
        code = strip_comment(line)
        match = DECLARATION.match(code)
        if match:
            line = match.group(1) + prefix + match.group(2) + line[match.end(2):]
            declarations += 1
        else:
            match = INSTANCE.match(code)
            if match and match.group(2) in names:
                line = match.group(1) + prefix + match.group(2) + line[match.end(2):]
                instances += 1
        lines.append(line)
    return "".join(lines), declarations, instances


def check_renamed(paths, names, prefix):
    # Instantiations are sought across line ends here, so one that the renaming missed is caught.
    pattern = re.compile(r"(?<![.\w])(" + "|".join(map(re.escape, names)) + r")\s*(?:#|[A-Za-z_]\w*\s*\()")
    leftover = []
    for path in paths:
        with open(path) as source:
            code = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        code = "\n".join(strip_comment(line) for line in code.splitlines())
        for match in pattern.finditer(code):
            number = code.count("\n", 0, match.start()) + 1
            leftover.append(f"{path}:{number}: {match.group(1)}")
        for match in re.finditer(r"^\s*module\s+(\w+)", code, flags=re.M):
            if not match.group(1).startswith(prefix):
                leftover.append(f"{path}: module {match.group(1)}")
    return leftover


def main():
    parser = argparse.ArgumentParser(description="Sources of the lockstep simulation of two releases.")
    parser.add_argument("--reference", required=True, help="RTL folder of the release compared against")
    parser.add_argument("--design", required=True, help="RTL folder of the release under test")
    parser.add_argument("--out", required=True, help="folder to write, emptied first")
    parser.add_argument("--prefix", default="r12_", help="prefix of the reference's module names")
    parser.add_argument("--fault", action="append", default=[], help="patch applied to the design's copy")
    parser.add_argument("--bench", default="tb/lockstep_tb.sv")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models shared by both")
    args = parser.parse_args()

    reference_files = sorted(glob.glob(os.path.join(args.reference, "*.v")))
    design_files = sorted(glob.glob(os.path.join(args.design, "*.v")))
    if not reference_files or not design_files:
        sys.exit(f"FAIL no RTL in {args.reference if not reference_files else args.design}")

    shutil.rmtree(args.out, ignore_errors=True)
    reference_out = os.path.join(args.out, "reference")
    design_out = os.path.join(args.out, "rtl")
    os.makedirs(reference_out)
    os.makedirs(design_out)

    # REFERENCE, RENAMED
    names = declared_modules(reference_files)
    written = []
    total_declarations = 0
    total_instances = 0
    for path in reference_files:
        with open(path) as source:
            text, declarations, instances = rename(source.read(), names, args.prefix)
        target = os.path.join(reference_out, args.prefix + os.path.basename(path))
        with open(target, "w") as output:
            output.write(text)
        written.append(target)
        total_declarations += declarations
        total_instances += instances
    leftover = check_renamed(written, names, args.prefix)
    if total_declarations != len(names) or leftover:
        sys.exit("FAIL modules left with their names:\n" + "\n".join(leftover))

    # DESIGN, WITH ANY FAULT
    for path in design_files:
        shutil.copy(path, design_out)
    for patch in args.fault:
        with open(patch) as change:
            result = subprocess.run(["patch", "-d", args.out, "-p1", "--no-backup-if-mismatch", "--reject-file=-"],
                                    stdin=change, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL {patch} does not apply to {args.design}:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")
    design_copies = sorted(glob.glob(os.path.join(design_out, "*.v")))
    clashes = {args.prefix + name for name in names} & set(declared_modules(design_copies))
    if clashes:
        sys.exit(f"FAIL the design declares {', '.join(sorted(clashes))}")

    # FILE LIST
    files = written + design_copies + args.models + [args.bench]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in files:
            listing.write(os.path.abspath(path) + "\n")
    print(f"reference {args.reference}: {len(names)} modules renamed with {args.prefix}, "
          f"{total_instances} instantiations")
    print(f"design {args.design}: {len(design_copies)} files, file list {os.path.join(args.out, 'files.f')}")


if __name__ == "__main__":
    main()
