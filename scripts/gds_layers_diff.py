#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_FILE = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
DEF_MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class Unread(Exception):
    pass


# LAYER NAMES
# The flow sets no GDS_LAYER_MAP for asap7, so names come from the KLayout technology that the
# GDS merge reads: its layer properties first, then the DEF reader's map for what they leave out.
def read_layer_names(tech_path):
    names = {}
    if not tech_path:
        return names
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unread(f"cannot read layer names from {tech_path}: {error}")

    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in DEF_MAP_ENTRY.findall(layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        return names
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unread(f"cannot read layer names from {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = SOURCE.match(entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if not source or not name:
            continue
        # Names in the properties file repeat the layer number ("30 / 0 M3 drawing").
        name = SOURCE.sub("", name).strip()
        if name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


# LAYOUTS
def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unread(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unread(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unread(f"{path} has {len(tops)} top cells, expected one")
        top = tops[0]
    if top.is_empty() and top.child_cells() == 0:
        raise Unread(f"{path}: top cell {top.name} is empty")
    return layout, top


def layer_index(layout, layer, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype == datatype:
            return index
    return None


def shapes(layout, top, index):
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def label_set(texts):
    return {(text.string, text.x, text.y) for text in texts.each()}


# XOR
# Each tile's result is clipped at the tile's edges, so the pieces are merged again to count the
# same polygons as a flat XOR.
def tiled_xor(first, second, dbu, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("a", first)
    processor.input("b", second)
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, a ^ b)")
    processor.execute("layer XOR")
    return result.merged()


def compare(first_path, second_path, top_name, names, tile, threads):
    first, first_top = read_top(first_path, top_name)
    second, second_top = read_top(second_path, top_name)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise Unread(f"database units differ: {first.dbu} in {first_path}, {second.dbu} in {second_path}")
    dbu = first.dbu

    layers = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    rows = []
    for layer, datatype in sorted(layers):
        first_index = layer_index(first, layer, datatype)
        second_index = layer_index(second, layer, datatype)
        first_region, first_texts = shapes(first, first_top, first_index)
        second_region, second_texts = shapes(second, second_top, second_index)

        if tile > 0:
            xor = tiled_xor(first_region, second_region, dbu, tile, threads)
        else:
            xor = (first_region ^ second_region).merged()
        labels = len(label_set(first_texts) ^ label_set(second_texts))

        if first_index is None or second_index is None:
            note = "only in " + ("second" if first_index is None else "first")
        else:
            note = ""
        area = xor.area() * dbu * dbu
        changed = bool(note) or not xor.is_empty() or labels > 0
        rows.append({"layer": f"{layer}/{datatype}", "name": names.get((layer, datatype), ""),
                     "area": area, "polygons": xor.count(), "labels": labels,
                     "changed": changed, "note": note})
    return rows


# REPORT
def format_table(rows, first_path, second_path, seconds):
    header = ["layer", "name", "XOR area (um2)", "XOR polygons", "labels", "changed"]
    lines = [[row["layer"], row["name"] or "-", f"{row['area']:.6f}", str(row["polygons"]), str(row["labels"]),
              ("yes" if row["changed"] else "no") + (f" ({row['note']})" if row["note"] else "")] for row in rows]
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    aligned = [str.ljust, str.ljust, str.rjust, str.rjust, str.rjust, str.ljust]

    def render(cells):
        return "  ".join(align(cell, width) for align, cell, width in zip(aligned, cells, widths)).rstrip()

    changed = [row for row in rows if row["changed"]]
    text = [f"first:  {first_path}", f"second: {second_path}", ""]
    text += [render(header), render(["-" * width for width in widths])]
    text += [render(cells) for cells in lines]
    text += ["", f"{len(changed)} of {len(rows)} layers changed, "
             f"XOR area {sum(row['area'] for row in rows):.6f} um2 in total, {seconds:.1f} s"]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Per-layer XOR of two GDS files.")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS compared with it")
    parser.add_argument("--top", help="top cell (default: the only top cell of each file)")
    parser.add_argument("--tech", default=TECH_FILE,
                        help="KLayout technology (.lyt) for layer names, empty for none")
    parser.add_argument("--tile", type=float, default=0.0, help="tile size in um, 0 for a flat XOR")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", help="text file for the table")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        names = read_layer_names(arguments.tech)
        rows = compare(arguments.first, arguments.second, arguments.top, names, arguments.tile,
                       arguments.threads)
    except Unread as error:
        print(f"gds_layers_diff: {error}", file=sys.stderr)
        return 1
    table = format_table(rows, arguments.first, arguments.second, time.monotonic() - start)

    sys.stdout.write(table)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as stream:
            stream.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
