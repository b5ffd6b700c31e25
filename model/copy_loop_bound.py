#!/usr/bin/env python3
# Worst loop of an urgent copy with up to three other channels at the per-channel limit. Copies
# become eligible in distinct even cycles, wait W cycles for their admission, pass the one request
# register in any order that the pick allows, and reach F1 four cycles after their admission.
# With groups, a copy enters the register no earlier than PAIR_GAP cycles after the entry of the
# copy before the last one of its group, because a group with two urgent grants in flight is not
# granted again until the older of them has been in the register for a cycle.
#
# F1 is followed cycle by cycle. A read starts when the writer does not own its bank in that cycle
# and F2 is free, or F2 holds the read before it and a slot read takes a macro in that cycle. The
# copy commits three cycles after its read starts, four when a slot read meets its F3. Slot reads
# are at least two cycles apart, and four channels at the limit put one in every other cycle. A
# frame end goes to F1 ahead of the copies that are not frame ends. A plain read yields F1 to the
# copy in S3 that takes it, so no plain read is in F2 when a copy arrives.
import functools
import itertools
import sys

PAIR_GAP = 4


@functools.lru_cache(maxsize=1 << 18)
def f1_commit(arrivals, ends, banks, slots, position):
    # Latest commit of one copy. The arrivals are in admission order. A slot read can come in any
    # cycle that does not follow one (slots None), or in every other cycle (slots 0 or 1, the
    # parity), and the copy's F3 waits when a slot read meets it.
    count = len(arrivals)

    @functools.lru_cache(maxsize=None)
    def step(t, f1, queue, f2_busy, slot_before, sent_back):
        if slots is None:
            choices = (False,) if slot_before else (False, True)
        else:
            choices = (t % 2 == slots,)
        worst = 0
        for slot in choices:
            now_f1 = f1
            now_queue = list(queue)
            now_sent_back = sent_back
            went = False

            # start of a read
            if now_f1 is not None:
                if (not f2_busy or slot) and (t % 2) != banks[now_f1]:
                    if now_f1 == position:
                        later = (t + 2) % 2 == slots if slots is not None else True
                        worst = max(worst, t + 3 + later)
                        continue
                    went = True
                    now_f1 = None

            # operations leaving S3 in this cycle
            for copy in range(count):
                if arrivals[copy] != t + 1:
                    continue
                queued_end = any(ends[q] for q in now_queue)
                if ends[copy] and not queued_end and (now_f1 is None or not (ends[now_f1] or now_f1 in now_sent_back)):
                    if now_f1 is not None:
                        now_queue.insert(0, now_f1)
                        now_sent_back = now_sent_back | {now_f1}
                    now_f1 = copy
                elif not ends[copy] and not now_queue and now_f1 is None:
                    now_f1 = copy
                else:
                    now_queue.append(copy)
            if now_f1 is None and now_queue:
                first_end = [q for q in now_queue if ends[q]]
                now_f1 = first_end[0] if first_end else now_queue[0]
                now_queue.remove(now_f1)
            worst = max(worst, step(t + 1, now_f1, tuple(now_queue), went, slot, now_sent_back))
        return worst

    return step(min(arrivals) - 2, None, (), False, False, frozenset())


def f1_worst(times, flags, position, slot_modes):
    # worst loop of copy 0, eligible in cycle 0, over banks and slot reads; the writer owns bank 0
    # in even cycles
    arrivals = tuple(time + 4 for time in times)
    worst = (0, None)
    for slots in slot_modes:
        for banks in itertools.product((0, 1), repeat=len(arrivals)):
            commit = f1_commit(arrivals, flags, banks, slots, position)
            if commit > worst[0]:
                worst = (commit, (slots, banks))
    return worst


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
    # four channels at the limit fill every other cycle with slot reads
    slot_modes = (0, 1) if others == 3 else (0, 1, None)
    # The admissions are enumerated first. F1 depends only on when the copies arrive there and
    # which of them are frame ends, so each arrival pattern is simulated once.
    patterns = {}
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
                    order = sorted(admitted, key=lambda c: admitted[c])
                    for ends in end_sets:
                        key = (tuple(admitted[c] for c in order), tuple(c in ends for c in order), order.index(0))
                        patterns.setdefault(key, (eligible, groups, waits, admitted, sorted(ends)))
    worst = (0, None)
    for (times, flags, position), case in patterns.items():
        loop, f1_case = f1_worst(times, flags, position, slot_modes)
        if loop > worst[0]:
            worst = (loop, case + (f1_case,))
    return worst, longest_entry, longest_admission


if __name__ == "__main__":
    max_wait = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    for others in range(4):
        placements = group_labels(others + 1)
        (loop, case), entry, admission = worst_loop(max_wait, others, placements)

        # The copies of the other channels that became eligible 16 cycles earlier or later must
        # stay out of the way: admitted, and in the register long enough to leave their group
        # open, before this copy can enter the register.
        closed = admission - 16 < 4 and entry - 16 + PAIR_GAP <= 4
        state = "" if closed else f", not closed: admissions up to {admission} and entry up to {entry} cycles late"
        print(f"FIGURE worst_loop W={max_wait} others={others} {loop} cycles{state}, case {case}", flush=True)

    # Channels at the limit, in any groups, with frame ends. The copies of a frame's first half and
    # of its last two halves go to F1 ahead of other copies, so a copy that is not a frame end can
    # be passed by frame ends of the other channels, and a frame end waits only for those older
    # than itself.
    for others in range(4):
        placements = group_labels(others + 1)
        other_ends = [set(extra) for size in range(1, others + 1)
                      for extra in itertools.combinations(range(1, others + 1), size)]
        runs = (("plain_with_other_ends", other_ends), ("end_alone", [{0}]),
                ("end_with_other_ends", [{0} | ends for ends in other_ends]))
        for mode, end_sets in runs:
            if not end_sets:
                continue
            (loop, case), _, _ = worst_loop(max_wait, others, placements, end_sets)
            print(f"FIGURE end_loop {mode} W={max_wait} others={others} {loop} cycles, case {case}", flush=True)

            # After a last row L of one word, the first row F of the next frame is needed 31 cycles
            # after L became eligible and 15 cycles after the row ahead of L was consumed. F becomes
            # eligible in the cycle after the commit of L or in cycle 16, whichever is later.
            if mode != "plain_with_other_ends":
                commit = max(loop + 1, 16) + loop
                state = "holds" if commit <= 31 else "fails"
                print(f"FIGURE one_word_end {mode} W={max_wait} others={others} first row committed in cycle {commit} of 31, {state}",
                      flush=True)
