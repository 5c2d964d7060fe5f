# Chroma cache stale hit count

"""Count, for each generated case, the chroma reads that a cache keeping the last two
words read from each bank, and emptied only at stripe starts, would answer with a word
of an older row in the same window slot."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import tnr_model as model


def stale_hits(case):
    rng = np.random.default_rng(case.seed)
    cfg = gen_cases.make_config(case)
    if case.history == "window":
        frames = gen_cases.build_window_frames(case, cfg, rng)
    else:
        frames = gen_cases.build_frames(case, rng)
    _, crd_beats = gen_cases.build_beats(cfg, frames)
    held = {0: [], 1: []}
    hits = []
    for index, beat in enumerate(crd_beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        if quad_row == 0 and column == 0:
            held = {0: [], 1: []}

        # Map each word the quad reads to its chroma row
        words = {}
        for (cx, cy), _ in model.chroma_taps(cfg, model.unpack_coordinates(beat)):
            if model.chroma_in_window(stripe, quad_row, cx, cy):
                words[model.chroma_bank_word(stripe, cx, cy)] = cy

        # Find words held from another row, then keep the last two read
        for (bank, address), row in sorted(words.items()):
            held_rows = [entry_row for entry_address, entry_row in held[bank] if entry_address == address]
            if held_rows and held_rows[0] != row:
                hits.append(index)
            if held_rows != [row]:
                held[bank] = [entry for entry in held[bank] if entry[0] != address] + [(address, row)]
                held[bank] = held[bank][-2:]
    return hits


def main():
    for case in gen_cases.CASES:
        hits = stale_hits(case)
        beats = ", ".join(str(index) for index in hits[:8])
        print(f"{case.name:28s} {len(hits):4d} stale hits{' at beats ' + beats if hits else ''}")


if __name__ == "__main__":
    main()
