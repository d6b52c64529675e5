#!/usr/bin/env python3
import mmap
import re
import sys

from netlist import Netlist

USAGE = "usage: vcd_pins.py NETLIST DUMP END_PS OUTPUT"


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    netlist = Netlist(sys.argv[1])
    end = int(sys.argv[3])

    with open(sys.argv[2], "rb") as source:
        dump = mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ)
        header_end = dump.find(b"$enddefinitions")
        if header_end < 0:
            sys.exit(f"vcd_pins: {sys.argv[2]} has no header")
        header = dump[:header_end].decode()

        # the dump holds the nets of the flat netlist in one scope
        scopes = re.findall(r"\$scope module (\S+) \$end", header)
        codes = dict((name.lstrip("\\"), code) for code, name in
                     re.findall(r"\$var wire 1 (\S+) (\S+) \$end", header))
        if len(codes) < len(netlist.driver) // 2:
            sys.exit(f"vcd_pins: {sys.argv[2]} names {len(codes)} nets, the netlist drives {len(netlist.driver)}")

        # the changes stop at the end of the window, where the dump is switched off
        stop = dump.find(b"\n#%d\n" % end, header_end)
        if stop < 0:
            sys.exit(f"vcd_pins: {sys.argv[2]} has no time {end}")

        # every cell pin shares the identifier of its net, so the dump needs no rewriting
        lines = [header.rstrip().rsplit("$upscope", len(scopes))[0].rstrip()]
        cells = 0
        pins = 0
        for name, (master, connections) in netlist.cells.items():
            shared = [(pin, codes[net]) for pin, net in connections.items() if net in codes]
            if not shared:
                continue
            lines.append(f"$scope module {name} $end")
            lines.extend(f"$var wire 1 {code} {pin} $end" for pin, code in shared)
            lines.append("$upscope $end")
            cells += 1
            pins += len(shared)
        lines.extend("$upscope $end" for _ in scopes)

        with open(sys.argv[4], "wb") as output:
            output.write(("\n".join(lines) + "\n").encode())
            view = memoryview(dump)
            for start in range(header_end, stop + 1, 1 << 26):
                output.write(view[start:min(start + (1 << 26), stop + 1)])
            view.release()
            output.write(b"#%d\n" % end)
    print(f"vcd_pins: {pins} pins of {cells} cells share {len(codes)} nets up to {end} ps")


if __name__ == "__main__":
    main()
