"""This is a deliberate test bug. It plants a clock-gating error in the
synthesized netlist of release 1.2: the clock gate in front of the first t0
word of link 0 takes the enable of the gate in front of the second word, so
that the first word misses its own load condition and loads when the second
is written. The equivalence of the layout with this netlist must fail.

Usage: python3 tests/faults/clock_gate_enable.py NETLIST (edited in place)
"""
import re
import sys

CELL = re.compile(r"\n  (sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\n  \);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main(path):
    text = open(path).read()
    gates = {}
    clocked = {}
    for match in CELL.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "__sdlclkp_" in cell:
            gates[pins["GCLK"]] = (name, pins["GATE"], match)
        elif "CLK" in pins:
            clocked.setdefault(pins["CLK"], []).append(name)

    def gate_of(word):
        prefix = f"\\u_register_file.g_link[0].g_t0_word[{word}]."
        found = [gclk for gclk, (name, _, _) in gates.items()
                 if any(flop.startswith(prefix) for flop in clocked.get(gclk, []))]
        if not found:
            sys.exit(f"clock_gate_enable: no clock gate in front of t0 word {word} of link 0")
        return gates[found[0]]

    name, _, match = gate_of(0)
    _, other_enable, _ = gate_of(1)
    body = match.group(0)
    edited = re.sub(r"\.GATE\([^()]*\)", f".GATE({other_enable})", body)
    if edited == body:
        sys.exit("clock_gate_enable: the gate's enable was not changed")
    text = text.replace(body, edited, 1)
    open(path, "w").write(text)
    print(f"clock_gate_enable: {name.strip()} now takes {other_enable}")


if __name__ == "__main__":
    main(sys.argv[1])
