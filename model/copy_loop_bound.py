#!/usr/bin/env python3
# Worst loop of an urgent copy with up to three other channels at the per-channel limit. Copies
# become eligible in distinct even cycles, wait W cycles for their admission, pass the one request
# register in any order that the pick allows, and reach F1 four cycles after their admission, where
# the first of a run can wait one cycle for the bank phase and later ones start two cycles apart.
# With groups, a copy enters the register no earlier than PAIR_GAP cycles after the entry of the
# copy before the last one of its group, because a group with two urgent grants in flight is not
# granted again until the older of them has been in the register for a cycle. A frame end reaches
# F1 ahead of the copies that are not frame ends.
import itertools
import sys

PAIR_GAP = 4


def f1_loops(eligible, admitted, bank_wait, ends=()):
    # F1 takes the oldest copy that has reached it, a frame end ahead of the others
    loops = {}
    previous = -100
    pending = set(admitted)
    first = True
    while pending:
        now = max(previous + 2, min(admitted[c] + 4 for c in pending))
        reached = [c for c in pending if admitted[c] + 4 <= now]
        copy = min(reached, key=lambda c: (c not in ends, admitted[c]))
        start = max(admitted[copy] + 4 + (bank_wait if first else 0), previous + 2) + 1
        first = False
        previous = start
        pending.remove(copy)
        loops[copy] = start + 4 - eligible[copy]
    return loops


def admissions(eligible, waits, groups, pending, register_free, group_entries, admitted, entered, found):
    if not pending:
        found.append((dict(admitted), dict(entered)))
        return

    # earliest cycle in which a copy may enter the register
    def earliest(copy):
        entries = group_entries.get(groups[copy], [])
        return max(eligible[copy] + 4, entries[-2] + PAIR_GAP if len(entries) > 1 else -100)

    now = max(register_free, min(earliest(c) for c in pending))
    for copy in [c for c in pending if earliest(c) <= now]:
        entered[copy] = now
        admitted[copy] = max(now, eligible[copy] + 4 + waits[copy])
        group = groups[copy]
        held = group_entries.get(group, [])
        group_entries[group] = held + [now]
        admissions(eligible, waits, groups, pending - {copy}, admitted[copy] + 1, group_entries, admitted,
                   entered, found)
        group_entries[group] = held
        del admitted[copy]
        del entered[copy]


def group_labels(count):
    # every way to place the channels in groups, each placement once
    labels = [[0]]
    for _ in range(count - 1):
        labels = [label + [g] for label in labels for g in range(max(label) + 2)]
    return labels


def worst_loop(max_wait, others, placements, end_sets=((),)):
    worst = (0, None)
    longest_entry = 0
    longest_admission = 0
    offsets = [o for o in range(-14, 15, 2) if o != 0]
    for placement in itertools.combinations(offsets, others):
        eligible = [0] + list(placement)
        for groups in placements:
            for waits in itertools.product(range(max_wait + 1), repeat=len(eligible)):
                found = []
                admissions(eligible, waits, groups, set(range(len(eligible))), -100, {}, {}, {}, found)
                for admitted, entered in found:
                    longest_entry = max(longest_entry, entered[0] - eligible[0])
                    longest_admission = max(longest_admission,
                                            max(admitted[c] - eligible[c] for c in admitted))
                    for bank_wait in (0, 1):
                        for ends in end_sets:
                            loop = f1_loops(eligible, admitted, bank_wait, ends)[0]
                            if loop > worst[0]:
                                worst = (loop, (eligible, groups, waits, bank_wait, admitted, ends))
    return worst, longest_entry, longest_admission


def shape(groups):
    sizes = sorted((groups.count(g) for g in set(groups)), reverse=True)
    return "+".join(str(size) for size in sizes)


if __name__ == "__main__":
    max_wait = int(sys.argv[1]) if len(sys.argv) > 1 else 2
    for others in range(4):
        channels = others + 1
        runs = [("no_groups", [list(range(channels))])]
        shapes = {}
        for groups in group_labels(channels):
            shapes.setdefault(shape(groups), []).append(groups)
        runs += [(f"groups={name}", labels) for name, labels in sorted(shapes.items())]
        for mode, placements in runs:
            (loop, case), entry, admission = worst_loop(max_wait, others, placements)

            # The copies of the other channels that became eligible 16 cycles earlier or later must
            # stay out of the way: admitted, and in the register long enough to leave their group
            # open, before this copy can enter the register.
            closed = admission - 16 < 4 and entry - 16 + PAIR_GAP <= 4
            state = "" if closed else f", not closed: admissions up to {admission} and entry up to {entry} cycles late"
            print(f"FIGURE worst_loop {mode} W={max_wait} others={others} {loop} cycles{state}, case {case}")

    # Four channels at the limit, in any groups, with frame ends. The copies of a frame's first half
    # and of its last two halves go to F1 ahead of other copies, so a plain copy can be passed by
    # frame ends of the other channels, and a frame end waits only for those older than itself.
    placements = group_labels(4)
    other_ends = [set(extra) for size in range(1, 4) for extra in itertools.combinations((1, 2, 3), size)]
    runs = (("plain_with_other_ends", other_ends), ("end_alone", [{0}]),
            ("end_with_other_ends", [{0} | ends for ends in other_ends]))
    for mode, end_sets in runs:
        (loop, case), _, _ = worst_loop(max_wait, 3, placements, end_sets)
        print(f"FIGURE end_loop {mode} W={max_wait} others=3 {loop} cycles, case {case}")

        # After a last row L of one word, the first row F of the next frame is needed 31 cycles after
        # L became eligible and 15 cycles after the row ahead of L was consumed. F becomes eligible
        # in the cycle after the commit of L or in cycle 16, whichever is later.
        if mode != "plain_with_other_ends":
            commit = max(loop + 1, 16) + loop
            state = "holds" if commit <= 31 else "fails"
            print(f"FIGURE one_word_end {mode} W={max_wait} first row committed in cycle {commit} of 31, {state}")
