"""Drop maps of the top's solution"""

import numpy as np

import layout
from ir_map import EMPTY, Picture, bin_max, drop_colours

# Limit the bins along the die's long side. Over a slice the nodes of a net lie
# on its pins and straps 5.4 um apart, and finer bins leave empty rows between them.
MOST_BINS = 140


def drop_map(net, result, top, slices, masters, slice_cell, limit_v, supply, path):
    """Largest drop in each bin of the die, with the slices outlined and the worst node ringed"""
    network = result["network"]
    drop_mv = network.drop * 1000
    solved = np.isfinite(drop_mv)
    limit_mv = limit_v * 1000
    worst = result["worst"]
    worst_mv = worst["drop"] * 1000

    picture = Picture(top["die"], f"{net} static drop of the top's grid, slices drawn at their pins")
    top_mv = max(limit_mv, worst_mv)
    shape = picture.shape(int(solved.sum()))
    scale = min(1.0, MOST_BINS / max(shape))
    shape = (max(1, round(shape[0] * scale)), max(1, round(shape[1] * scale)))
    grid = bin_max(network.x[solved], network.y[solved], drop_mv[solved], top["die"], shape)
    rgb = drop_colours(np.nan_to_num(grid), limit_mv, top_mv)
    rgb[np.isnan(grid)] = EMPTY
    picture.paste(rgb)

    # Outline the slices
    size = masters[slice_cell]["size"]
    for instance in slices:
        x0, y0, x1, y1 = layout.place_rect((0, 0, size[0], size[1]), size, instance["location"], instance["orient"])
        left, bottom = picture.pixel(x0, y0)
        right, upper = picture.pixel(x1, y1)
        picture.draw.rectangle([left, upper, right, bottom], outline="white", width=1)

    stops = [(0.0, "0 mV"), (limit_mv / top_mv, f"limit {limit_mv:.2f} mV")]
    if worst_mv > limit_mv:
        stops.append((1.0, f"{worst_mv:.2f} mV"))
    picture.bar(lambda fraction: drop_colours(fraction * top_mv, limit_mv, top_mv), stops)
    picture.mark(worst["x"], worst["y"], f"worst {worst_mv:.3f} mV ({worst_mv / supply / 10:.3f}%)")
    notes = [f"Worst node {worst['where']}: {worst_mv:.3f} mV, {worst_mv / supply / 10:.3f}% of {supply:.2f} V."]
    if "pins" in result:
        pins = result["pins"]
        notes.append(f"Worst slice pin {pins['drop'] * 1000:.3f} mV in {pins['slice']} at "
                     f"({pins['x']:.2f}, {pins['y']:.2f}); slices outlined in white.")
    if "cell" in result:
        cell = result["cell"]
        notes.append(f"Worst top cell {cell['name']} {cell['drop'] * 1000:.3f} mV at ({cell['x']:.2f}, {cell['y']:.2f}).")
    notes.append(f"Limit {limit_mv:.2f} mV, over it orange to red. {int(solved.sum()):,} nodes of every layer, "
                 "largest drop in each bin.")
    picture.notes(notes)
    picture.save(path)
