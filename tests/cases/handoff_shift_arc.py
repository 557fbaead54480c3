#!/usr/bin/env python3
# Copy of a Liberty view with one timing table shifted, for the Liberty
# check's failing case
# Usage: handoff_shift_arc.py LIBERTY PIN RELATED_PIN TIMING_TYPE TABLE PS > OUT

import re
import sys

path, pin, related, kind, table, shift = sys.argv[1:7]
text = open(path).read()

start = text.index(f'pin("{pin}")')
timing = re.compile(r'related_pin : "%s";\s*timing_type : %s;' % (re.escape(related), kind))
arc = timing.search(text, start)
values = re.compile(r'%s\([^)]*\) \{\s*values\("([^"]+)"\)' % table).search(text, arc.end())
shifted = ",".join(f"{float(value) + float(shift):.5f}" for value in values.group(1).split(","))
sys.stdout.write(text[:values.start(1)] + shifted + text[values.end(1):])
