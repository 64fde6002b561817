#!/usr/bin/env python3
"""Print the built files that a sign-off configuration reads.

These are every path in [files] (the netlist, database and GDS) and every
view of a [[macro]] that the project builds (a relative path: the
partition's LEF, GDS and Liberty). make signoff builds them before it runs
sign-off on the configuration. A path may use the configuration's [vars]
($name or ${name}), which sign-off expands and -D name=value overrides;
this script expands them the same way, with [vars] of the included files
read first. A name that no [vars] table defines is an error, as is a
configuration without [files] odb and gds: the script exits 1 and prints
nothing, so that make never asks for a target that holds a '$'.
"""

import argparse
import os
import re
import sys
import tomllib

VAR = re.compile(r"\$(?:\{(\w+)\}|(\w+))")


def load_vars(path, seen):
    """[vars] of a configuration and of the files it includes, in order."""
    if path in seen:
        return {}
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        merged.update(load_vars(name, seen))
    merged.update(config.get("vars", {}))
    return merged


def expand(text, values, config):
    def one(match):
        name = match.group(1) or match.group(2)
        if name not in values:
            raise SystemExit(f"signoff_files: {config}: '{text}' uses ${name}, which no [vars] defines")
        return str(values[name])

    return VAR.sub(one, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("configs", nargs="+", help="sign-off configurations (signoff/NAME.toml)")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="override a [vars] entry, as signoff run -D does")
    args = parser.parse_args()

    overrides = {}
    for define in args.defines:
        name, sep, value = define.partition("=")
        if not sep or not name:
            raise SystemExit(f"signoff_files: -D {define}: expected NAME=VALUE")
        overrides[name] = value

    files = []
    for config in args.configs:
        if not os.path.exists(config):
            raise SystemExit(f"signoff_files: {config}: no such configuration")
        with open(config, "rb") as handle:
            table = tomllib.load(handle)
        values = load_vars(config, set())
        values.update(overrides)
        named = table.get("files", {})
        for key in ("odb", "gds"):
            if key not in named:
                raise SystemExit(f"signoff_files: {config}: [files] has no {key}")
        paths = [path for path in named.values() if isinstance(path, str)]
        for macro in table.get("macro", []):
            for key in ("lef", "gds"):
                if key in macro:
                    paths.append(macro[key])
            paths.extend(macro.get("lib", {}).values())
        for path in paths:
            path = expand(path, values, config)
            if not os.path.isabs(path) and path not in files:
                files.append(path)
    print("\n".join(files))


if __name__ == "__main__":
    sys.exit(main())
