#!/usr/bin/env python3
# Broken netlist for the gate-level checks

import argparse
import sys

from chains import Netlist, NetlistError, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["cut", "swap", "enable", "gate"], required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--gate", default="\\u_gate_first_pass.g_x1.u_cell")
    arguments = parser.parse_args()

    print(f"break_netlist: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"break_netlist: {error}")
        return 1

    # Close one clock gate for good, as a gate whose enable misses the reset would be after a random start
    if arguments.fault == "gate":
        if arguments.gate not in netlist.instances:
            print(f"break_netlist: no instance {arguments.gate}")
            return 1
        write(netlist, [(arguments.gate, "ENA", "1'b0")], arguments.out)
        print(f"break_netlist: tied ENA of {arguments.gate} low")
        return 0

    try:
        chains = trace(netlist)["chains"]
    except NetlistError as error:
        print(f"break_netlist: {error}")
        return 1
    chain = chains[arguments.chain]
    other = chains[(arguments.chain + 1) % len(chains)]
    if chain["error"] or other["error"] or chain["length"] < 4 or other["length"] < 4:
        print("break_netlist: the input netlist must have whole chains")
        return 1

    # Choose the pins to rewire
    # A cut ties the scan input of the middle flop low. A swap exchanges the scan inputs of a flop a quarter of the way down one chain and one three quarters down the next, so both chains end at the wrong port and change length.
    # An enable fault ties the scan enable of the middle flop low, which leaves the chain whole in the netlist and shows only in simulation.
    edits = []
    if arguments.fault == "cut":
        flop = chain["flops"][chain["length"] // 2]
        edits.append((flop, "SI", "1'b0"))
        print(f"break_netlist: tying SI of {flop} on chain {arguments.chain} low")
    elif arguments.fault == "enable":
        flop = chain["flops"][chain["length"] // 2]
        edits.append((flop, "SE", "1'b0"))
        print(f"break_netlist: tying SE of {flop} on chain {arguments.chain} low")
    else:
        first = chain["flops"][chain["length"] // 4]
        second = other["flops"][3 * other["length"] // 4]
        text = netlist.text
        first_span = netlist.instances[first]["pins"]["SI"]["span"]
        second_span = netlist.instances[second]["pins"]["SI"]["span"]
        edits.append((first, "SI", text[second_span[0]:second_span[1]]))
        edits.append((second, "SI", text[first_span[0]:first_span[1]]))
        print(f"break_netlist: swapping SI of {first} (chain {chain['chain']}) and {second} (chain {other['chain']})")

    write(netlist, edits, arguments.out)
    return 0


def write(netlist, edits, path):
    """Rewrite pin connections from the end of the file backwards."""

    text = netlist.text
    spans = sorted(((netlist.instances[name]["pins"][pin]["span"], value) for name, pin, value in edits), reverse=True)
    for (start, end), value in spans:
        text = text[:start] + value + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"break_netlist: wrote {path}")


if __name__ == "__main__":
    sys.exit(main())
