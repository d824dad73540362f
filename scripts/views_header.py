#!/usr/bin/env python3
"""Puts one comment line on top of each hand-off view, in the file's own syntax.

usage: views_header.py TEXT FILE...

The comment lines that a writer puts on top are replaced. Our writers stamp
their own name and version there, and a tool update alone must not change a
committed view."""

import re
import sys

text, paths = sys.argv[1], sys.argv[2:]
if not paths:
    sys.exit("views_header: no file given")
for path in paths:
    liberty = path.endswith(".lib")
    comment = re.compile(r"/\*.*\*/\s*" if liberty else r"#.*")
    with open(path) as stream:
        lines = stream.readlines()
    start = 0
    while start < len(lines) and comment.fullmatch(lines[start].rstrip("\n")):
        start += 1
    header = f"/* {text} */\n" if liberty else f"# {text}\n"
    with open(path, "w") as stream:
        stream.write(header)
        stream.writelines(lines[start:])
