#!/usr/bin/env python3
"""Digest of a routed level's placed instances, GDS base layers and held top layers, the start that a metal-only
change must keep."""

import argparse
import bisect
import hashlib
import re
import sys
from collections import Counter

import klayout.db as db

BUCKET_SIZE = 16

# layer classes by the kit's layer names
FRONT_END = {"Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
             "ThickGateOx", "Cont"}
# Device markers are drawn in the cells and SRAMs beside their devices, so they are held with the front end.
MARKERS = {"Recog", "DigiBnd", "DigiSub", "SRAM"}
# The top layers carry only the supply straps, which a metal-only change holds, so the release's are kept too.
HELD = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
METAL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim"}
ANNOTATION = {"TEXT", "prBoundary"}

PLACEMENT = {"PLACED", "FIXED", "COVER"}
OTHER_ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT",
                    "GENERATE"}


class DigestError(Exception):
    pass


def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# instances of the DEF

def instance_line(tokens, path):
    rest = " ".join(tokens[3:])
    if len(tokens) < 3 or tokens[0] != "-" or (rest and not rest.startswith("+")):
        raise DigestError(f"{path}: unparsed component: {' '.join(tokens)[:100]}")
    name, master = tokens[1], tokens[2]
    status, place = "UNPLACED", "- - -"
    for attribute in rest.split("+")[1:]:
        words = attribute.split()
        if words == ["UNPLACED"]:
            continue
        if words and words[0] in PLACEMENT and len(words) == 6 and words[1] == "(" and words[4] == ")":
            status, place = words[0], " ".join(words[2:4] + words[5:])
        elif not words or words[0] not in OTHER_ATTRIBUTES:
            raise DigestError(f"{path}: unparsed attribute of {name}: +{attribute[:60]}")
    return f"{name} {master} {place} {status}"


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if design is None or section is None or not re.search(r"^END DESIGN\s*$", text, re.M):
        raise DigestError(f"{path}: no DESIGN statement, COMPONENTS section or END DESIGN")
    lines = [instance_line(statement.split(), path) for statement in section.group(2).split(";") if statement.strip()]
    if len(lines) != int(section.group(1)):
        raise DigestError(f"{path}: COMPONENTS gives {section.group(1)} instances and {len(lines)} were read")
    checksum = hashlib.sha256(text.encode()).hexdigest()
    return design.group(1), sorted(lines), checksum


def bucket_lines(lines, starts=None):
    """Group the name-sorted lines into buckets that start at the given names."""
    names = [line.split(" ", 1)[0] for line in lines]
    if starts is None:
        starts = names[::BUCKET_SIZE]
    buckets = {start: [] for start in starts}
    for name, line in zip(names, lines):
        buckets[starts[max(bisect.bisect_right(starts, name) - 1, 0)]].append(line)
    return buckets


# base layers of the GDS

def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        found = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        raise DigestError(f"{path}: no layer names read")
    return names


def layer_class(name, with_metal=False):
    layer = name.split(".")[0]
    if layer in FRONT_END or layer in MARKERS or layer in HELD or (with_metal and layer in METAL):
        return "base"
    if layer in METAL:
        return "metal"
    if layer in ANNOTATION:
        return "annotation"
    return None


def layer_digests(path, top_name, layer_names, with_metal=False):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"{path}: no cell {top_name}")

    # classify every layer with shapes
    taken, left, unknown = {}, [], []
    for index in layout.layer_indexes():
        if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
            continue
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        name = layer_names.get((info.layer, info.datatype), "unnamed")
        kind = layer_class(name, with_metal)
        if kind == "base":
            taken[index] = (name, number)
        elif kind:
            left.append((name, number, kind))
        else:
            unknown.append(f"{name} {number}")
    if unknown:
        raise DigestError(f"{path}: layers of no known class: {', '.join(unknown)}")

    # Each cell's hash of a layer covers its own shapes and the placements and hashes of the cells below that hold
    # the layer. Cells without base shapes (the router's vias) drop out, so vias may come and go.
    held = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = {index: [str(shape) for shape in cell.shapes(index).each()] for index in taken}
        counts = {index: len(lines) for index, lines in entries.items()}
        for instance in cell.each_inst():
            below = held[instance.cell_index]
            if not below:
                continue
            array = instance.cell_inst
            placement = str(instance.cplx_trans)
            if array.is_regular_array():
                placement += f" array {array.na} {array.nb} {array.a} {array.b}"
            for index, (checksum, count) in below.items():
                entries[index].append(f"{checksum} {placement}")
                counts[index] += count * array.size()
        held[cell_index] = {index: (sha(sorted(lines)), counts[index]) for index, lines in entries.items() if lines}

    layers = {taken[index]: value for index, value in held[top.cell_index()].items()}
    return layers, sorted(left)


# digest file

def digest_records(design, lines, layers, starts=None):
    records = {("design",): design, ("instances",): f"{len(lines)} {sha(lines)}"}
    masters = Counter((words[1], words[5]) for words in (line.split() for line in lines))
    for (master, status), count in sorted(masters.items()):
        records[("count", master, status)] = str(count)
    for (name, number), (checksum, count) in sorted(layers.items()):
        records[("layer", name, number)] = f"{count} {checksum}"
    for start, members in bucket_lines(lines, starts).items():
        records[("bucket", start)] = f"{len(members)} {sha(members)[:16]}"
    return records


def write_digest(path, header, records):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for key, value in records.items():
            handle.write(f"{' '.join(key)} {value}\n")


def read_digest(path):
    records, commit = {}, "unknown commit"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("# commit "):
                commit = words[2]
            if not words or words[0] == "#":
                continue
            size = {"design": 1, "instances": 1, "count": 3, "layer": 3, "bucket": 2}.get(words[0])
            if size is None or len(words) < size + 1:
                raise DigestError(f"{path}: unparsed line: {line.strip()}")
            records[tuple(words[:size])] = " ".join(words[size:])
    kinds = Counter(key[0] for key in records)
    if not all(kinds[kind] for kind in ("design", "instances", "layer", "bucket")):
        raise DigestError(f"{path}: no design, instance, layer or bucket records")
    return records, commit


def compare(committed, rebuilt, buckets, reference):
    """Differing records in the digest's order, with the instances of the first few differing buckets."""
    differences, shown, lines = 0, 0, []
    for key in list(committed) + [key for key in rebuilt if key not in committed]:
        if committed.get(key) == rebuilt.get(key):
            continue
        differences += 1
        lines.append(f"{' '.join(key)}: digest {committed.get(key, 'none')}, rebuilt {rebuilt.get(key, 'none')}")
        if key[0] != "bucket" or shown == 3:
            continue
        shown += 1
        members = buckets.get(key[1], [])
        before = reference.get(key[1], []) if reference else []
        lines += [f"    digest  {line}" for line in before if line not in members]
        lines += [f"    rebuilt {line}" for line in members if line not in before]
    return differences, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (sg13g2.lyp)")
    parser.add_argument("--out", required=True, help="digest to write")
    parser.add_argument("--commit", help="commit that the DEF and GDS were built from")
    parser.add_argument("--check", metavar="COMMITTED", help="digest that the DEF and GDS must match")
    parser.add_argument("--reference-def", help="DEF of the committed digest, to name the instances that differ")
    parser.add_argument("--with-metal", action="store_true",
                        help="hold Metal1 to Metal5 and their vias too, for the start of a change on a changed level")
    arguments = parser.parse_args()

    committed, commit = read_digest(arguments.check) if arguments.check else (None, None)
    design, lines, checksum = read_instances(arguments.def_file)
    if committed and committed[("design",)] != design:
        raise DigestError(f"{arguments.check} is of {committed[('design',)]}, the DEF is of {design}")
    starts = sorted(key[1] for key in committed if key[0] == "bucket") if committed else None
    layers, left = layer_digests(arguments.gds, design, read_layer_names(arguments.layers), arguments.with_metal)
    records = digest_records(design, lines, layers, starts)
    header = ["written by scripts/start_digest.py",
              f"def {arguments.def_file} sha256 {checksum}",
              f"gds {arguments.gds}",
              f"commit {arguments.commit or 'not given'}",
              f"klayout {db.__version__}, {BUCKET_SIZE} instances a bucket in name order"]
    for kind in ("metal", "annotation"):
        header.append(f"left out ({kind}): " + ", ".join(f"{name} {number}" for name, number, group in left
                                                        if group == kind))
    write_digest(arguments.out, header, records)

    label = f"start-digest {design}"
    print(f"{label}: {len(lines)} instances, digest {arguments.out}")
    for (name, number), (_, count) in sorted(layers.items()):
        print(f"{label}: taken {name} {number}, {count} shapes flat")
    for line in header[-2:]:
        print(f"{label}: {line}")
    if not committed:
        return 0

    reference = None
    if arguments.reference_def:
        _, reference_lines, _ = read_instances(arguments.reference_def)
        if sha(reference_lines) != committed[("instances",)].split()[1]:
            raise DigestError(f"{arguments.reference_def} is not the DEF of {arguments.check}")
        reference = bucket_lines(reference_lines, starts)
    differences, report = compare(committed, records, bucket_lines(lines, starts), reference)
    if differences:
        print(f"{label}: FAIL {differences} records differ from {arguments.check} ({commit})")
        for line in report[:40]:
            print(f"  {line}")
        return 1
    print(f"{label}: PASS {len(lines)} instances and {len(layers)} layers as in {arguments.check} ({commit})")
    return 0


if __name__ == "__main__":
    # A check that cannot run must not look like a difference or a pass, so it exits with 2.
    try:
        sys.exit(main())
    except (DigestError, OSError, RuntimeError) as error:
        print(f"start-digest: CANNOT RUN {error}")
        sys.exit(2)
    except Exception as error:
        print(f"start-digest: CANNOT RUN {type(error).__name__}: {error}")
        sys.exit(2)
