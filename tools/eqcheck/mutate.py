import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mutate.py NETLIST OUT CELL NEW_CELL")
    source, target, cell, new_cell = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # the first instance of the cell takes the other function
    found = re.search(rf"^(\s*){re.escape(cell)}(\s+)(\S+)", text, re.M)
    if found is None:
        sys.exit(f"mutate: no instance of {cell}")
    text = text[:found.start()] + found.group(1) + new_cell + found.group(2) + found.group(3) + text[found.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutate: {found.group(3)} is now {new_cell} instead of {cell}")


main()
