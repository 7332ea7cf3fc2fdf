#!/usr/bin/env python3
"""Compares what a release hands to its neighbours with another release's: the LEF abstract of each level and the
array pin table of the top.

  release_compare.py lef OLD.lef NEW.lef       the macro's name, class, size and every pin: direction, use and each
                                               port shape (layer and rectangle). Obstructions are printed as a count
                                               of shapes per layer and are not judged: they follow the cells inside.
  release_compare.py pins OLD.csv NEW.csv      every row of the array pin table, the comment line left out
  release_compare.py --selftest OLD.lef OLD.csv
                                               a moved pin, a lost pin, a changed size and a swapped table row must
                                               each be found

Prints each difference and SAME or DIFFERENT; exits 1 on any difference and 2 on an input that it cannot read.
"""
import re
import sys
import tempfile
from pathlib import Path


class ReadError(Exception):
    pass


def read_lef(path):
    """The first MACRO of a LEF file: {'name', 'class', 'size', 'pins': {name: (direction, use, shapes)}, 'obs'}"""
    text = Path(path).read_text()
    found = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not found:
        raise ReadError(f"{path}: no MACRO ... END block")
    name, body = found.group(1), found.group(2)
    macro = {"name": name, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    if not size or not klass:
        raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
    macro["size"] = (size.group(1), size.group(2))
    macro["class"] = klass.group(1).strip()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ReadError(f"{path}: pin {pin_name}: unreadable line '{line.strip()}'")
                shapes.append((layer, tuple(words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                shapes.append((layer, tuple(words)))
        if not shapes:
            raise ReadError(f"{path}: pin {pin_name} has no shape")
        macro["pins"][pin_name] = (direction.group(1) if direction else "", use.group(1) if use else "",
                                   tuple(sorted(shapes)))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] in ("RECT", "POLYGON"):
                macro["obs"][layer] = macro["obs"].get(layer, 0) + 1
    if not macro["pins"]:
        raise ReadError(f"{path}: macro {name} has no pin")
    return macro


def compare_lef(old_path, new_path, out=print):
    old, new = read_lef(old_path), read_lef(new_path)
    faults = []
    for key in ("name", "class", "size"):
        if old[key] != new[key]:
            faults.append(f"{key}: {old[key]} -> {new[key]}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            faults.append(f"pin {pin}: only in the old abstract")
        elif pin not in old["pins"]:
            faults.append(f"pin {pin}: only in the new abstract")
        elif old["pins"][pin] != new["pins"][pin]:
            a, b = old["pins"][pin], new["pins"][pin]
            what = "direction or use" if a[:2] != b[:2] else "shapes"
            faults.append(f"pin {pin}: {what} differ: {a[:2]} {list(a[2])[:2]} -> {b[:2]} {list(b[2])[:2]}")
    out(f"macro {new['name']}: size {' x '.join(new['size'])} um, {len(new['pins'])} pins "
        f"({len(old['pins'])} in the old abstract), "
        f"{sum(len(p[2]) for p in new['pins'].values())} pin shapes")
    obs_old = ", ".join(f"{k} {v}" for k, v in sorted(old["obs"].items()))
    obs_new = ", ".join(f"{k} {v}" for k, v in sorted(new["obs"].items()))
    out(f"obstructions (not judged): old {obs_old or 'none'}; new {obs_new or 'none'}")
    return faults


def read_pins(path):
    lines = Path(path).read_text().splitlines()
    rows = [line for line in lines if line and not line.startswith("#")]
    if len(rows) < 2 or not rows[0].startswith("order,pin,"):
        raise ReadError(f"{path}: not an array pin table (no 'order,pin,...' header or no rows)")
    return rows


def compare_pins(old_path, new_path, out=print):
    old, new = read_pins(old_path), read_pins(new_path)
    faults = []
    if old[0] != new[0]:
        faults.append(f"header: {old[0]} -> {new[0]}")
    for index in range(max(len(old), len(new))):
        a = old[index] if index < len(old) else "(none)"
        b = new[index] if index < len(new) else "(none)"
        if a != b:
            faults.append(f"row {index}: {a} -> {b}")
    out(f"array pin table: {len(new) - 1} rows ({len(old) - 1} in the old table)")
    return faults


def report(faults, out=print):
    for fault in faults[:20]:
        out(f"DIFFERENT {fault}")
    if len(faults) > 20:
        out(f"DIFFERENT ... and {len(faults) - 20} more")
    out("SAME" if not faults else f"DIFFERENT: {len(faults)} differences")
    return 0 if not faults else 1


def selftest(lef_path, csv_path):
    lef = Path(lef_path).read_text()
    table = Path(csv_path).read_text()
    quiet = lambda line: None
    problems = []
    with tempfile.TemporaryDirectory() as tmp:
        tmp = Path(tmp)
        # An equal copy must compare the same.
        (tmp / "same.lef").write_text(lef)
        if compare_lef(lef_path, tmp / "same.lef", quiet):
            problems.append("an equal LEF was found different")
        first_rect = re.search(r"^(\s*RECT\s+)(\S+)", lef, re.M)
        moved = lef[:first_rect.start(2)] + f"{float(first_rect.group(2)) + 0.128:g}" + lef[first_rect.end(2):]
        first_pin = re.search(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$\n", lef, re.M | re.S)
        lost = lef[:first_pin.start()] + lef[first_pin.end():]
        size = re.search(r"SIZE\s+(\S+)", lef)
        resized = lef[:size.start(1)] + f"{float(size.group(1)) + 1:g}" + lef[size.end(1):]
        for name, text, expect in (("moved", moved, "shapes differ"), ("lost", lost, "only in the old"),
                                   ("resized", resized, "size:")):
            (tmp / f"{name}.lef").write_text(text)
            faults = compare_lef(lef_path, tmp / f"{name}.lef", quiet)
            if not any(expect in f for f in faults):
                problems.append(f"the {name} LEF was not caught ({faults[:2]})")
        rows = table.splitlines()
        data = [i for i, line in enumerate(rows) if line and not line.startswith("#") and not line.startswith("order")]
        rows[data[0]], rows[data[1]] = rows[data[1]], rows[data[0]]
        (tmp / "swapped.csv").write_text("\n".join(rows) + "\n")
        if not compare_pins(csv_path, tmp / "swapped.csv", quiet):
            problems.append("the swapped pin table was not caught")
        (tmp / "same.csv").write_text(table)
        if compare_pins(csv_path, tmp / "same.csv", quiet):
            problems.append("an equal pin table was found different")
    for problem in problems:
        print(f"release_compare self-test: FAIL: {problem}")
    if not problems:
        print("release_compare self-test: PASS (moved pin, lost pin, changed size and swapped row caught; "
              "equal inputs pass)")
    return 1 if problems else 0


def main(argv):
    try:
        if len(argv) == 4 and argv[1] == "--selftest":
            return selftest(argv[2], argv[3])
        if len(argv) == 4 and argv[1] == "lef":
            return report(compare_lef(argv[2], argv[3]))
        if len(argv) == 4 and argv[1] == "pins":
            return report(compare_pins(argv[2], argv[3]))
    except (ReadError, OSError) as error:
        print(f"release_compare: cannot read: {error}")
        return 2
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
