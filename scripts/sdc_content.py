import argparse
import collections
import re
import sys

# Two SDC files are equal when every line matches in sequence, except the derates of library cells, which must match
# as a set of lines, because write_sdc lists them in the order of the cells' addresses.
DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells \{")

parser = argparse.ArgumentParser()
parser.add_argument("committed")
parser.add_argument("built")
args = parser.parse_args()


def split(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"SDC FAIL: {path} cannot be read ({error.strerror})")
        sys.exit(1)
    return [line for line in lines if not DERATE.match(line)], collections.Counter(line for line in lines if DERATE.match(line))


committed_rest, committed_derates = split(args.committed)
built_rest, built_derates = split(args.built)
problems = []
if committed_rest != built_rest:
    first = next((index for index, (old, new) in enumerate(zip(committed_rest, built_rest)) if old != new), min(len(committed_rest), len(built_rest)))
    problems.append(f"line {first + 1} of the lines other than library-cell derates differs")
if committed_derates != built_derates:
    problems.append(f"library-cell derates differ: {sum((committed_derates - built_derates).values())} missing, {sum((built_derates - committed_derates).values())} added")
if not committed_derates:
    problems.append(f"{args.committed} has no library-cell derate")
for problem in problems:
    print(f"SDC FAIL: {args.built} against {args.committed}: {problem}")
if problems:
    sys.exit(1)
print(f"SDC PASS: {args.built} equals {args.committed} but for the order of {sum(built_derates.values())} library-cell derates")
