#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a gate as protected once any diffusion joins its net on any layer, so a driver
# that only a higher metal joins protects the lower layers too. The copy counts each layer's metal until
# a diode or driver joins the gate, and judges every gate by the limit without a diode. Its stricter
# count reads some gates slightly over the limit where the kit's counting passes them, and a ratio up
# to 220 on the metal rules is allowed to stand, where it is listed.
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
METAL_ALLOWANCE = 220.0
CUMULATIVE = re.compile(r"\[#(sum_\w+|m1_ratio)\] float: ([-0-9.e+]+)")
FINAL_RULE = "Executing rule Ant.i"


def strict_deck(kit_deck, target):
    with open(kit_deck) as source:
        text = source.read()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna: '{old}' occurs {text.count(old)} times in {kit_deck}, not once")
        text = text.replace(old, new)
    script_dir = re.compile(r"^ *script_dir = .*$", re.M)
    if len(script_dir.findall(text)) != 1:
        sys.exit(f"antenna: no single script_dir line in {kit_deck}")
    text = script_dir.sub(f"  script_dir = '{os.path.dirname(kit_deck)}'", text)
    with open(target, "w") as deck:
        deck.write(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna: {report} has no item list")
    gates = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.find("values")]
        shape = next((value for value in values if value.startswith("polygon:")), None)
        if shape is None:
            sys.exit(f"antenna: a {rule} marker in {report} has no polygon")
        ratio = None
        if rule.startswith(("Ant.b_", "Ant.e_")):
            sums = [float(match.group(2)) for value in values for match in [CUMULATIVE.match(value)] if match]
            if not sums:
                sys.exit(f"antenna: a {rule} marker in {report} has no cumulative ratio")
            ratio = max(sums)
        gate = gates.setdefault((cell, shape), {"rules": [], "ratio": None})
        gate["rules"].append(rule)
        if ratio is not None:
            gate["ratio"] = max(ratio, gate["ratio"] or 0.0)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(args.gds):
        sys.exit(f"antenna: no layout {args.gds}")
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    strict_deck(kit_deck, deck)

    # KLAYOUT RUN
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        text = output.read()
    finished = FINAL_RULE in text and not re.search(r"^ERROR", text, re.M)
    if status != 0 or not finished or not os.path.isfile(report):
        sys.exit(f"antenna: klayout stopped (exit {status}) or reported an error, see {log}")

    # JUDGEMENT
    gates = read_markers(report)
    failed = []
    standing = []
    for (cell, shape), gate in sorted(gates.items()):
        rules = sorted(set(gate["rules"]))
        metal_only = all(rule.startswith("Ant.b_") for rule in rules)
        line = f"{rules[0]:16} {gate['ratio'] or 0:9.1f}  {cell}  {shape}"
        if metal_only and gate["ratio"] is not None and gate["ratio"] <= METAL_ALLOWANCE:
            standing.append(line)
        else:
            failed.append(line + ("" if metal_only else "  rules " + " ".join(rules)))

    summary = os.path.join(args.out, "antenna.txt")
    with open(summary, "w") as text:
        text.write(f"{args.gds} ({args.topcell}): {len(failed)} gates over the limit, "
                   f"{len(standing)} within the allowance of {METAL_ALLOWANCE:.0f}\n")
        for line in failed:
            text.write("over    " + line + "\n")
        for line in standing:
            text.write("within  " + line + "\n")
    with open(summary) as text:
        print(text.read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
