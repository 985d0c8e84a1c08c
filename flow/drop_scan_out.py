#!/usr/bin/env python3
import re
import sys

# The RTL ties scan_out low and the chains are stitched only in the layout, so the
# equivalence reference is built without the scan_out port. This takes the port off a
# layout netlist as well: it leaves the module's port list, and its output declaration
# becomes a wire, so that the chain's last flops still drive a net and nothing else
# changes.
PORT = "scan_out"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_scan_out.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    header = re.search(r"module zap_engine\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_scan_out: no zap_engine module header in {sys.argv[1]}")
    ports = [port.strip() for port in header[1].split(",")]
    if PORT not in ports:
        sys.exit(f"drop_scan_out: {PORT} is not in the port list of {sys.argv[1]}")
    kept = ", ".join(port for port in ports if port != PORT)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    text, count = re.subn(rf"output\s*\[7:0\]\s*{PORT}\s*;", f"wire [7:0] {PORT};", text)
    if count != 1:
        sys.exit(f"drop_scan_out: {count} output declarations of {PORT} in {sys.argv[1]}, expected 1")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
