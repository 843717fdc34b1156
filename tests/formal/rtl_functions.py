#!/usr/bin/env python3
"""Copies named functions of an RTL file, as they stand there, into a package that a proof imports.
Usage: rtl_functions.py SOURCE PACKAGE TARGET NAME..."""

import re
import sys

source, package, target, *names = sys.argv[1:]
text = open(source).read()
functions = []
for name in names:
    found = re.findall(rf"^[ \t]*function automatic\b[^\n]*\b{name}\(.*?^[ \t]*endfunction\b", text, re.M | re.S)
    if len(found) != 1:
        sys.exit(f"function {name} is defined {len(found)} times in {source}, not once")
    functions.append(found[0])

with open(target, "w") as out:
    out.write(f"// Functions of {source}, copied by rtl_functions.py\npackage {package};\n\n")
    out.write("\n\n".join(functions))
    out.write("\n\nendpackage\n")
