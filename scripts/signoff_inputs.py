#!/usr/bin/env python3
"""Files that a sign-off configuration reads, for make's prerequisites.

Prints every existing file that the configuration names: itself, its
included limits, the files of its design
description (RTL, bench, include folders, specification, model) and every
path in its tables ([files], macros' views and models, the SDCs of its
modes, [frozen] start), with [vars] put in. A whole sign-off run is then
made again only when one of these changes. Paths that do not exist yet are
left out, since make builds the layouts in an earlier step of its own.
The pending list is shared by every configuration, and make reads only a
configuration's own rows of it (the Makefile's content stamp).
"""

import glob
import json
import os
import sys
import tomllib


def strings(value):
    """Every string inside a TOML or JSON value."""
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace("$" + name, value)
    return text


def files_of(path):
    """The file itself, or every file below a folder."""
    if os.path.isfile(path):
        return [path]
    if os.path.isdir(path):
        return sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
    return sorted(match for match in glob.glob(path) if os.path.isfile(match))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_inputs.py signoff/NAME.toml")
    found = set()
    configs = [sys.argv[1]]
    variables = {}
    while configs:
        config = configs.pop()
        if not os.path.isfile(config):
            sys.exit(f"signoff_inputs: no configuration {config}")
        found.add(config)
        with open(config, "rb") as handle:
            table = tomllib.load(handle)
        variables.update({name: str(value) for name, value in table.get("vars", {}).items()})
        if "include" in table:
            configs.extend([table["include"]] if isinstance(table["include"], str) else table["include"])
        for text in strings({key: value for key, value in table.items() if key not in ("include", "vars")}):
            text = expand(text, variables)
            if "/" in text and not text.startswith("/"):
                found.update(files_of(text))
            if text.endswith(".json") and os.path.isfile(text):
                with open(text) as handle:
                    design = json.load(handle)
                for item in strings(design):
                    if "/" in item or os.path.isdir(item):
                        found.update(files_of(item))
    print(" ".join(sorted(found)))


if __name__ == "__main__":
    main()
