#!/usr/bin/env python3
# Outputs that differ at the last step of a miter's counterexample
#
# usage: differs.py TRACE.vcd

import sys

codes = {}
history = {}
scope = []
time = 0
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var" and len(scope) == 1:
        codes.setdefault(words[3], []).append(words[4])
    elif line.startswith("#"):
        time = int(line[1:])
    elif line[0] == "b":
        for signal in codes.get(words[1], []):
            history.setdefault(signal, []).append((time, words[0][1:]))
    elif line[0] in "01xz":
        for signal in codes.get(line[1:].strip(), []):
            history.setdefault(signal, []).append((time, line[0]))


def value(signal, when):
    last = None
    for change, bits in history.get(signal, []):
        if change <= when:
            last = bits
    return last


# smtbmc writes ten time units a step and one more edge after the last
end = max(change for changes in history.values() for change, _ in changes) - 10
for signal in sorted(history):
    if signal.startswith("gold_") and "gate_" + signal[5:] in history:
        gold = value(signal, end)
        gate = value("gate_" + signal[5:], end)
        if gold != gate:
            print(f"step {end // 10}: {signal[5:]} is {gold} in the design and {gate} in the mutant")
