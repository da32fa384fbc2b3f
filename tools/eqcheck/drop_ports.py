import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"drop_ports: {port} is not a port of the module")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the net stays, driven by its cell and read by nothing
    for port in ports:
        text, count = re.subn(rf"^(\s*)output\s+{re.escape(port)}\s*;", rf"\1wire {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUT PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, ports))


main()
