#!/usr/bin/env python3
import argparse
import ast
import operator
import pathlib
import re
import sys
import tomllib

SCRIPT = "scripts/make_sdc.py"
PLACEHOLDER = re.compile(r"@\{([^{}]*)\}")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


class Failure(Exception):
    pass


def evaluate(text, periods, used, where):
    def value(node):
        if isinstance(node, ast.Constant) and type(node.value) is int:
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in periods:
                raise Failure(f"{where}: unknown placeholder name {node.id} in @{{{text}}}")
            used.add(node.id)
            return periods[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise Failure(f"{where}: @{{{text}}} is not a sum, difference, product or quotient of periods and integers")

    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError:
        raise Failure(f"{where}: @{{{text}}} is no expression")
    try:
        result = value(tree.body)
    except ZeroDivisionError:
        raise Failure(f"{where}: @{{{text}}} divides by zero")
    # A bound is written as an integer number of ps, so a fraction is refused rather than rounded.
    if result != int(result) or result <= 0:
        raise Failure(f"{where}: @{{{text}}} gives {result}, not a positive whole number of ps")
    return str(int(result))


def read_releases(path):
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise Failure(f"{path}: {problem}")
    if set(data) != {"release"} or not isinstance(data["release"], list):
        raise Failure(f"{path}: expected only [[release]] tables")
    folders = set()
    names = set()
    for entry in data["release"]:
        if not {"names", "folder", "periods"} <= set(entry) <= {"names", "folder", "periods", "additions"}:
            raise Failure(f"{path}: a release needs names, folder and periods, and may have additions, "
                          f"found {sorted(entry)}")
        if not isinstance(entry.get("additions", ""), str):
            raise Failure(f"{path}: additions must be the path of a folder of templates")
        if not entry["names"] or not all(isinstance(name, str) for name in entry["names"]) \
                or not isinstance(entry["folder"], str) or not isinstance(entry["periods"], dict):
            raise Failure(f"{path}: names must be a list of release names, folder a path and periods a table")
        label = ", ".join(entry["names"])
        if entry["folder"] in folders or names & set(entry["names"]):
            raise Failure(f"{path}: release {label} repeats a folder or a release name")
        folders.add(entry["folder"])
        names.update(entry["names"])
        for clock, period in entry["periods"].items():
            if type(period) is not int or period <= 0:
                raise Failure(f"{path}: release {label} has period {clock} = {period!r}, not a positive integer")
    return data["release"]


def release_words(names):
    if len(names) == 1:
        return f"release {names[0]}"
    return f"releases {', '.join(names[:-1])} and {names[-1]}"


def main():
    parser = argparse.ArgumentParser(description="Write the SDC files of every release from the templates.")
    parser.add_argument("--periods", default="constraints/periods.toml")
    parser.add_argument("--templates", default="constraints/src")
    parser.add_argument("--root", default=".", help="folder that the release folders are written under")
    options = parser.parse_args()

    try:
        releases = read_releases(pathlib.Path(options.periods))
        templates = sorted(pathlib.Path(options.templates).glob("*.sdc"))
        if not templates:
            raise Failure(f"{options.templates} holds no templates")

        # Every file is checked before any is written, so a failure leaves the old files in place.
        outputs = {}
        for release in releases:
            periods = release["periods"]
            used = set()
            # A release's additions are templates appended to the files of the same name.
            additions = pathlib.Path(release["additions"]) if "additions" in release else None
            if additions is not None and not sorted(additions.glob("*.sdc")):
                raise Failure(f"{options.periods}: additions {additions} holds no templates")
            if additions is not None and {piece.name for piece in additions.glob("*.sdc")} - {t.name for t in templates}:
                raise Failure(f"{additions}: a template has no file of the same name in {options.templates}")
            for template in templates:
                sources = [template]
                if additions is not None and (additions / template.name).exists():
                    sources.append(additions / template.name)
                names = " and ".join(source.as_posix() for source in sources)
                lines = [f"# Generated by {SCRIPT} from {names} and {options.periods} for "
                         f"{release_words(release['names'])}. Regenerate with python3 {SCRIPT}.\n"]
                for source in sources:
                    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
                        where = f"{source}:{number}"
                        line = PLACEHOLDER.sub(lambda match: evaluate(match[1], periods, used, where), line)
                        if "@" in line:
                            raise Failure(f"{where}: unclosed, nested or malformed placeholder")
                        lines.append(line)
                outputs[pathlib.Path(options.root, release["folder"], template.name)] = "".join(lines)
            unused = sorted(set(periods) - used)
            if unused:
                raise Failure(f"{options.periods}: {release_words(release['names'])} defines {', '.join(unused)}, "
                              "which no template uses")
    except Failure as problem:
        print(f"make_sdc: FAIL, {problem}", file=sys.stderr)
        return 1

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"make_sdc: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
