#!/usr/bin/env python3
# Pairs solved with independent blocks, by the ratio of a pair's two bins, under the
# conditioning tests with and without the residue test (g). Figures of the run record
# of the residue test.

import random
import sys

import check_model

RATIOS = [0, 10, 20, 30, 35, 40]


def main():
    rng = random.Random(5)
    print("folds  level  shift  largest A+B  ratio dB: solved with g / without g, of pairs")
    for folds in (2, 4, 16):
        for level, shift in ((4000, 11), (4000, 12)):
            blocks = check_model.conditioning_blocks(rng, folds, level, RATIOS, False)
            traces = check_model.conditioning_traces(blocks, shift)
            cells = []
            for index, ratio in enumerate(RATIOS):
                chosen = [trace for pair, trace in enumerate(traces) if (pair + 1) % len(RATIOS) == index]
                with_g = sum(not trace["ill"] for trace in chosen)
                without_g = sum(trace["f"][0] < 0 and trace["floor"][0] < 0 for trace in chosen)
                cells.append("{}: {}/{} of {}".format(ratio, with_g, without_g, len(chosen)))
            largest = max(trace["u"][0] for trace in traces)
            print("{:5d}  {:5d}  {:5d}  {:11d}  {}".format(folds, level, shift, largest, ", ".join(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
