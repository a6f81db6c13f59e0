import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grid_model as gm  # noqa: E402
import make_cases  # noqa: E402


# Words that would wait ahead of each partition's write port if the store before it had no
# limit, the source sent a beat every cycle and every partition took one word a cycle.
def peak_backlog(source, config):
    words = gm.partition_words(source, config, gm.Counts())
    arrivals = [[0] * gm.SOURCE_BEATS for _ in range(4)]
    for partition in range(4):
        for beat, _place, _word in words[partition]:
            arrivals[partition][beat] += 1
    waiting = [0] * 4
    peaks = [0] * 4
    joint = 0
    for beat in range(gm.SOURCE_BEATS):
        for partition in range(4):
            waiting[partition] += arrivals[partition][beat]
            peaks[partition] = max(peaks[partition], waiting[partition])
        joint = max(joint, sum(waiting))
        waiting = [max(0, count - 1) for count in waiting]
    return [len(words[partition]) for partition in range(4)], peaks, joint


def main():
    parser = argparse.ArgumentParser(description="Peak words waiting ahead of the FIFO write ports.")
    parser.add_argument("names", nargs="*", default=["workload", "front", "paced"])
    arguments = parser.parse_args()
    for name in arguments.names:
        generate, seed = make_cases.CASES[name]
        for number, (source, _evidence, config) in enumerate(generate(random.Random(seed))):
            counts, peaks, joint = peak_backlog(source, config)
            print(f"{name} {number}: words {'/'.join(map(str, counts))}, "
                  f"peak waiting {'/'.join(map(str, peaks))}, all partitions {joint}")


if __name__ == "__main__":
    main()
