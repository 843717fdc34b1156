#!/usr/bin/env python3
"""Checks that the bench cases differ from release 1.3's only in descriptor bits 220:219.

A case named with --grown may also hold one block of lines that release 1.3's
lacks (a run that was extended); the lines around it are compared as above,
the count line of an expect file aside, which must then count the whole file.
"""

import argparse
import os
import sys

FLAGS = (1 << 219) | (1 << 220)


def bit_ranges(value):
    """'220:219, 12' for the set bits of value, highest first."""
    bits = [bit for bit in range(value.bit_length()) if value >> bit & 1]
    ranges = []
    for bit in reversed(bits):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def word_lines(lines):
    """Line numbers (from 1) and values of the hex words, comments left out."""
    words = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        words.append((number, int(text, 16)))
    return words


def descriptor_lines(words, path):
    """Indexes into words of the descriptor lines of an expect file: a count, then records of a
    meta line, the descriptor and the eye entry (four lines, six with bit 48 of the meta set)."""
    if not words:
        raise ValueError(f"{path}: no count line")
    end = 1 + words[0][1]
    if end != len(words):
        raise ValueError(f"{path}: the count line gives {end - 1} lines, the file has {len(words) - 1}")
    indexes = set()
    at = 1
    while at < end:
        indexes.add(at + 1)
        at += 6 if words[at][1] >> 48 & 1 else 4
    if at != end:
        raise ValueError(f"{path}: the last record runs past the end")
    return indexes


def same_but_flags(old, new):
    """Whether two lines are equal, or hex words that differ in bits 220:219 only."""
    if old == new:
        return True
    try:
        return not (int(old, 16) ^ int(new, 16)) & ~FLAGS
    except ValueError:
        return False


def without_insert(name, before_lines, after_lines):
    """after_lines without one inserted block, and a note of it; the count line of
    an expect file is matched by position and given release 1.3's value."""
    count_line = None
    if name.endswith(".expect.hex"):
        words = word_lines(after_lines)
        count_line = words[0][0] - 1 if words else None
        try:
            descriptor_lines(words, name)
        except ValueError as error:
            return None, str(error)

    def same(index_before, index_after):
        if index_before == count_line and index_after == count_line:
            return True
        return same_but_flags(before_lines[index_before], after_lines[index_after])

    inserted = len(after_lines) - len(before_lines)
    prefix = 0
    while prefix < len(before_lines) and same(prefix, prefix):
        prefix += 1
    suffix = 0
    while suffix < len(before_lines) - prefix and \
            same(len(before_lines) - 1 - suffix, len(after_lines) - 1 - suffix):
        suffix += 1
    if prefix + suffix != len(before_lines):
        return None, (f"{name}: {len(before_lines)} lines before, {len(after_lines)} after, and the "
                      f"lines differ at line {prefix + 1} outside one inserted block")
    view = after_lines[:prefix] + after_lines[len(after_lines) - suffix:]
    if count_line is not None:
        view[count_line] = before_lines[count_line]
    return view, f"{name}: {inserted} lines inserted after line {prefix} (grown case)"


def compare(name, before_path, after_path, grown=False):
    """(problems, descriptors changed) of one case file."""
    before_lines = read_lines(before_path)
    after_lines = read_lines(after_path)
    if grown and len(after_lines) > len(before_lines):
        after_lines, note = without_insert(name, before_lines, after_lines)
        if after_lines is None:
            return [note], 0
        print(note)
    if len(before_lines) != len(after_lines):
        return [f"{name}: {len(before_lines)} lines before, {len(after_lines)} after"], 0
    before = word_lines(before_lines)
    after = word_lines(after_lines)
    problems = []
    if [number for number, _ in before] != [number for number, _ in after]:
        problems.append(f"{name}: the comment lines moved")
        return problems, 0
    for number, line in enumerate(before_lines, 1):
        if line.strip().startswith("//") and line != after_lines[number - 1]:
            problems.append(f"{name}:{number}: comment changed")

    allowed = set()
    if name.endswith(".expect.hex"):
        try:
            allowed = descriptor_lines(before, before_path)
            if descriptor_lines(after, after_path) != allowed:
                problems.append(f"{name}: the records are laid out differently")
                return problems, 0
        except ValueError as error:
            problems.append(str(error))
            return problems, 0

    changed = 0
    for index, ((number, old), (_, new)) in enumerate(zip(before, after)):
        difference = old ^ new
        if not difference:
            continue
        if index in allowed and not difference & ~FLAGS:
            changed += 1
            continue
        if index in allowed:
            problems.append(f"{name}:{number}: descriptor bits {bit_ranges(difference & ~FLAGS)} changed")
        else:
            problems.append(f"{name}:{number}: bits {bit_ranges(difference)} changed outside a descriptor")
    return problems, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the case folder of release 1.3")
    parser.add_argument("after", help="the case folder with the flags (tests/cases/bench)")
    parser.add_argument("--grown", action="append", default=[],
                        help="a case (run name) that may hold one inserted block of lines")
    args = parser.parse_args()

    for folder in (args.before, args.after):
        if not os.path.isdir(folder):
            print(f"check_case_flags: FAIL, no folder {folder}")
            return 1
    before = sorted(os.listdir(args.before))
    after = sorted(os.listdir(args.after))
    if not before:
        print(f"check_case_flags: FAIL, {args.before} holds no case file")
        return 1

    problems = []
    for name in before:
        if name not in after:
            problems.append(f"{name}: missing from {args.after}")
            continue
        found, changed = compare(name, os.path.join(args.before, name), os.path.join(args.after, name),
                                 name.split(".")[0] in args.grown)
        problems += found
        if changed:
            print(f"{name}: {changed} descriptors differ in bits 220:219 only")
    for name in after:
        if name not in before:
            print(f"{name}: new")

    for problem in problems[:40]:
        print(problem)
    if len(problems) > 40:
        print(f"... and {len(problems) - 40} more")
    if problems:
        print(f"check_case_flags: FAIL, {len(problems)} differences outside descriptor bits 220:219")
        return 1
    print(f"check_case_flags: PASS, {len(before)} case files compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
