#!/usr/bin/env python3
"""Print the files that Tcl scripts and constraints read through source and read_sdc.

usage: stage_inputs.py FILE...             the files and all that they source, one list
       stage_inputs.py --check LOG FOLDER...  every stage line of a dry make run lists all that its
                                           Tcl and SDC inputs source, and each build folder has one
"""

import os
import re
import sys

# arguments that name a file only at run time, with what stands for them
RUN_TIME = {
    "[mode_sdc $mode]": ("FUNC_SDC", "BIST_SDC", "SHIFT_SDC"),
    "$sdc_file": (),
    "$::env(ECO_PATCH)": (),
    "[file join $build_dir final_views_$mode.sdc]": (),
    "[file join $::folder ${::top}_$mode.sdc]": (),
    "[file join $chip ${top}_$mode.sdc]": (),
}
# The empty entries are files that the stage names on its command line (the constraints given
# to synthesis, an ECO patch) or builds itself, so its rule lists them beside the scripts.

COMMAND = re.compile(r"^\s*(?:if\s*\{[^}]*\}\s*\{\s*)?(source|read_sdc)\s+(.*?)\s*\}?\s*$")
ASSIGNMENT = re.compile(r"^\s*set\s+(?:::)?(\w+)\s+(\S+)\s*$")
ENV = re.compile(r"\$::env\((\w+)\)")
HERE = "[file join [file dirname [info script]] "


class Unresolved(Exception):
    pass


def resolve(argument, path, variables):
    """the files that one argument of source or read_sdc names"""
    if argument in RUN_TIME:
        files = []
        for name in RUN_TIME[argument]:
            if name not in os.environ:
                raise Unresolved(f"{argument} needs {name} in the environment")
            files.append(os.environ[name])
        return files
    if argument.startswith(HERE) and argument.endswith("]"):
        name = argument[len(HERE):-1].strip()
        if re.search(r"[$\[\]\s]", name):
            raise Unresolved(argument)
        return [os.path.normpath(os.path.join(os.path.dirname(path), name))]
    for match in ENV.finditer(argument):
        if match.group(1) not in os.environ:
            raise Unresolved(f"{argument} needs {match.group(1)} in the environment")
    text = ENV.sub(lambda match: os.environ[match.group(1)], argument)
    text = re.sub(r"\$(?:::)?(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
    if re.search(r"[$\[\]{}\s]", text):
        raise Unresolved(argument)
    return [text]


def closure(roots):
    """the roots and every file that they source or read as constraints, in the order read"""
    found = []
    variables = {}

    def visit(path):
        if path in found:
            return
        if not os.path.isfile(path):
            raise Unresolved(f"{path} does not exist")
        found.append(path)
        if not path.endswith((".tcl", ".sdc")):
            return
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#"):
                continue
            assignment = ASSIGNMENT.match(line)
            if assignment:
                try:
                    variables[assignment.group(1)] = resolve(assignment.group(2), path, variables)[0]
                except Unresolved:
                    pass
            command = COMMAND.match(line)
            if not command:
                if re.search(r"(\[|;|\{)\s*(source|read_sdc)\s", line):
                    raise Unresolved(f"{path}:{number}: cannot read the command in: {line.strip()}")
                continue
            words = command.group(2)
            if words.startswith("-mode "):
                words = words.split(None, 2)[2]
            try:
                files = resolve(words, path, variables)
            except Unresolved as error:
                raise Unresolved(f"{path}:{number}: cannot resolve the file in '{line.strip()}': {error}")
            for name in files:
                visit(name)

    for root in roots:
        visit(root)
    return found


def check(log, folders):
    """every stage line's Tcl and SDC inputs have what they source in the same line"""
    stages = 0
    failures = 0
    seen = set()
    for line in log.replace("\\\n", " ").splitlines():
        words = line.split()
        if "scripts/stage.sh" not in words[:3] or "--" not in words:
            continue
        start = words.index("scripts/stage.sh")
        folder, stage = words[start + 1], words[start + 2]
        inputs = words[start + 4:words.index("--")]
        stages += 1
        seen.add(folder)
        try:
            needed = closure([path for path in inputs if path.endswith((".tcl", ".sdc")) and os.path.isfile(path)])
        except Unresolved as error:
            print(f"FAIL  {folder} {stage}: {error}")
            failures += 1
            continue
        missing = [path for path in needed if path not in inputs]
        if missing:
            print(f"FAIL  {folder} {stage}: not listed: {' '.join(missing)}")
            failures += 1
        else:
            print(f"ok    {folder} {stage}: {len(inputs)} inputs")
    for folder in folders:
        if folder not in seen:
            print(f"FAIL  {folder}: no stage line in the make output")
            failures += 1
    print(f"stage inputs: {stages} stages, {failures} failures")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--check"]:
        if len(arguments) < 3:
            print(__doc__.strip(), file=sys.stderr)
            return 2
        return check(open(arguments[1]).read(), arguments[2:])
    if not arguments:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        print(" ".join(closure(arguments)))
    except Unresolved as error:
        print(f"stage_inputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
