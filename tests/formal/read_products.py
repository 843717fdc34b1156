#!/usr/bin/env python3
"""Edits a copy of the edge eye, edge unit, input stage and multiplier for the rank gate proof:
each multiplier's pair becomes its operands, which is injective, and the input stage gets an
output products_read with every pair in the cycles in which c2, c0, c1 or a corner group loads
from them, and zero in the others. The same edits go into both sides of the miter."""

import sys

folder = sys.argv[1]


def edit(name, replacements):
    path = f"{folder}/{name}.sv"
    text = open(path).read()
    for old, new in replacements:
        if text.count(old) != 1:
            sys.exit(f"{name}: {old.strip()!r} found {text.count(old)} times instead of once")
        text = text.replace(old, new)
    open(path, "w").write(text)


pairs = ", ".join([f"product_sum[{i}], product_carry[{i}]" for i in range(6)])
edit("tsu_edge_multiplier", [
    ("    sum <= level4[0];\n", "    sum <= {multiplicand, multiplier};\n"),
    ("    carry <= level4[1][32:1];\n", "    carry <= {multiplicand[15:0], multiplier};\n"),
])
edit("tsu_edge_eye", [
    ("  output logic [31:0]        dy2_float\n);", "  output logic [31:0]        dy2_float,\n  output logic [389:0] products_read\n);"),
    ("\nendmodule", "\n  assign products_read = (stage_edge2 | stage[2] | stage[6] | stage[7] | stage[8]) ? {"
     + pairs + "} : 390'd0;\n\nendmodule"),
])
edit("tsu_edge_unit", [
    ("  output logic [191:0] position1\n);", "  output logic [191:0] position1,\n  output logic [779:0] products_read\n);"),
    ("      .dy2_float(dy2_float[e])\n", "      .dy2_float(dy2_float[e]),\n      .products_read(products_read[390 * e +: 390])\n"),
])
edit("tsu_input_stage", [
    ("  output logic [1:0]    release_error\n);", "  output logic [1:0]    release_error,\n  output logic [779:0]  products_read\n);"),
    ("    .position1(position1)\n", "    .position1(position1),\n    .products_read(products_read)\n"),
])
