#!/usr/bin/env python3
# Worst loop of an urgent copy with up to three other channels at the per-channel limit. Copies
# become eligible in distinct even cycles, wait W cycles for their admission, pass the one request
# register in any order that the pick allows, and reach F1 four cycles after their admission, where
# the first of a run can wait one cycle for the bank phase and later ones start two cycles apart.
import itertools
import sys


def f1_loops(eligible, admitted, bank_wait):
    loops = {}
    previous = -100
    for index, copy in enumerate(sorted(admitted, key=lambda c: admitted[c])):
        start = max(admitted[copy] + 4 + (bank_wait if index == 0 else 0), previous + 2) + 1
        previous = start
        loops[copy] = start + 4 - eligible[copy]
    return loops


def admissions(eligible, waits, pending, register_free, admitted, found):
    if not pending:
        found.append(dict(admitted))
        return
    now = max(register_free, min(eligible[c] + 4 for c in pending))
    for copy in [c for c in pending if eligible[c] + 4 <= now]:
        admitted[copy] = max(now, eligible[copy] + 4 + waits[copy])
        admissions(eligible, waits, pending - {copy}, admitted[copy] + 1, admitted, found)
        del admitted[copy]


def worst_loop(max_wait, others):
    worst = (0, None)
    offsets = [o for o in range(-14, 15, 2) if o != 0]
    for placement in itertools.combinations(offsets, others):
        eligible = [0] + list(placement)
        for waits in itertools.product(range(max_wait + 1), repeat=len(eligible)):
            found = []
            admissions(eligible, waits, set(range(len(eligible))), -100, {}, found)
            for admitted in found:
                for bank_wait in (0, 1):
                    loop = f1_loops(eligible, admitted, bank_wait)[0]
                    if loop > worst[0]:
                        worst = (loop, (eligible, waits, bank_wait, admitted))
    return worst


if __name__ == "__main__":
    max_wait = int(sys.argv[1]) if len(sys.argv) > 1 else 2
    for others in range(4):
        loop, case = worst_loop(max_wait, others)
        print(f"FIGURE worst_loop W={max_wait} others={others} {loop} cycles, case {case}")
