#!/usr/bin/env python3
"""Two design descriptions of one design: every key alike but those that may differ."""

import argparse
import json
import sys


def keys(description, prefix=""):
    found = {}
    for key, value in description.items():
        path = prefix + key
        if isinstance(value, dict) and value:
            found.update(keys(value, path + "."))
        else:
            found[path] = value
    return found


def text(value):
    written = json.dumps(value)
    return written if len(written) <= 60 else written[:57] + "..."


def difference(first, second, names):
    if isinstance(first, list) and isinstance(second, list):
        parts = []
        only_first = [item for item in first if item not in second]
        only_second = [item for item in second if item not in first]
        if only_first:
            parts.append(f"only in {names[0]}: " + ", ".join(text(item) for item in only_first))
        if only_second:
            parts.append(f"only in {names[1]}: " + ", ".join(text(item) for item in only_second))
        if not parts:
            parts.append("the same entries in another order")
        return "; ".join(parts)
    return f"{names[0]} {text(first)}, {names[1]} {text(second)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--may-differ", nargs="*", default=[], help="keys such as flow.config")
    args = parser.parse_args()

    names = (args.first, args.second)
    try:
        first, second = (keys(json.load(open(name))) for name in names)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  read                   {error}")
        return 1

    failed = 0
    for key in sorted(set(first) | set(second), key=lambda key: (key.split(".")[0], key)):
        if key not in first or key not in second:
            missing = names[0] if key not in first else names[1]
            print(f"FAIL  {key:22s} missing from {missing}")
            failed += 1
        elif first[key] == second[key]:
            print(f"PASS  {key:22s} the same")
        elif key in args.may_differ:
            print(f"PASS  {key:22s} differs, as it may: {difference(first[key], second[key], names)}")
        else:
            print(f"FAIL  {key:22s} {difference(first[key], second[key], names)}")
            failed += 1

    for key in args.may_differ:
        if key not in first and key not in second:
            print(f"FAIL  {key:22s} named as one that may differ, but in neither")
            failed += 1

    print(f"{names[0]} and {names[1]}: {failed} keys differ that must be the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
