#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# the kit's antenna deck counts a gate as protected where any diode shares its net, even one that only a
# higher metal joins; this copy counts no diode, so every ratio is judged against the unprotected limit
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def strict_deck(kit_deck, target):
    text = kit_deck.read_text()
    for pattern, replacement in CHANGES:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"{kit_deck}: '{pattern}' occurs {count} times, expected once")
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'", text,
                          flags=re.M)
    if count != 1:
        raise RuntimeError(f"{kit_deck}: script_dir is set {count} times, expected once")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="the kit's antenna rules with diodes left out, on a GDS")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_deck = pathlib.Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = out / "antenna_strict.drc"
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    try:
        strict_deck(kit_deck, deck)
    except (OSError, RuntimeError) as error:
        print(f"FAIL strict antenna: {error}")
        return 1
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL strict antenna: klayout did not finish: {error}")
        return 1
    if status != 0 or not report.exists():
        print(f"FAIL strict antenna: klayout stopped with status {status}; see {log}")
        return 1

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL strict antenna: {report} cannot be read: {error}")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        print(f"FAIL strict antenna: {report} lists no Ant.b rule, so the deck did not run as expected")
        return 1
    found = collections.Counter()
    for item in root.iter("item"):
        found[(item.findtext("category") or "?").strip("'")] += 1
    for rule, count in sorted(found.items()):
        print(f"{rule}: {count}")
    total = sum(found.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} strict antenna: {total} violations in {args.gds} ({len(rules)} rules run)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
