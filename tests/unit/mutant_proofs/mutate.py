#!/usr/bin/env python3
import argparse
import sys

LATE = "wire               late = (timing_clamped >= ONE_SAMPLE);"
LOAD = "degree_two <= (s3 != cube);"
CASE = "case (state)"

# each change is a list of (text, replacement), and every text must occur exactly once
MUTATIONS = {
    "timing_bit10": [
        (LATE, "wire               late = ($signed({timing_clamped[20:11], 1'b1, timing_clamped[9:0]}) >= ONE_SAMPLE);"),
    ],
    "timing_bit16": [
        (LATE, "wire               late = ($signed({timing_clamped[20:17], 1'b1, timing_clamped[15:0]}) >= ONE_SAMPLE);"),
    ],
    "locator_every_state": [
        (LOAD, ""),
        (CASE, LOAD + " " + CASE),
    ],
    "degree_two_never": [
        (LOAD, ""),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    for old, new in MUTATIONS[args.mutation]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{args.source}: '{old}' found {count} times, expected exactly once")
        line = text[:text.index(old)].count("\n") + 1
        text = text.replace(old, new, 1)
        print(f"{args.mutation}: {args.source}:{line}: '{old}' -> '{new}'")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
