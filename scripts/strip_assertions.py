#!/usr/bin/env python3
import os
import re
import sys

# Icarus does not parse property implications, so concurrent assertions,
# assumptions and covers are dropped from the copies it reads.
STATEMENT = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b")


def strip(text):
    pieces = []
    position = 0
    removed = 0
    for match in STATEMENT.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text):
            character = text[end]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            elif character == ";" and depth == 0:
                break
            end += 1
        if end == len(text):
            sys.exit(f"strip_assertions: unterminated assertion at offset {match.start()}")
        pieces.append(text[position:match.start()])
        pieces.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    count = 0
    for path in sys.argv[2:]:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"strip_assertions: {error}")
        stripped, removed = strip(text)
        count += removed
        with open(os.path.join(out_dir, os.path.basename(path)), "w") as handle:
            handle.write(stripped)
    print(f"strip_assertions: {len(sys.argv) - 2} files, {count} concurrent assertions left out")


if __name__ == "__main__":
    main()
