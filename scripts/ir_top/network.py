"""Resistive network of one supply net and its static solution"""

import numpy as np
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse.linalg import splu

from layout import InputError

# Points closer than this to a wire's outline lie on it (um)
TOLERANCE = 0.0005

# A node on a wire is keyed by the wire's index and its place along the wire in nm.
# A node off every wire (a via's landing) is keyed by its layer and place, stored
# negative.
PLACE_BITS = 24
LIMIT_NM = 1 << PLACE_BITS


class Wires:
    """Straight wires of one net, merged where collinear, with conductance per um"""

    def __init__(self, layer, horizontal, axis, low, high, width, conductance, group):
        self.layer = np.asarray(layer, np.int64)
        self.horizontal = np.asarray(horizontal, bool)
        self.axis = np.asarray(axis, float)
        self.low = np.asarray(low, float)
        self.high = np.asarray(high, float)
        self.width = np.asarray(width, float)
        self.conductance = np.asarray(conductance, float)
        self.group = np.asarray(group, np.int64)

    def __len__(self):
        return len(self.axis)


def make_wires(raw, layer_codes, sheets, extra=None):
    """Turn DEF paths into wires, merging overlapping collinear pieces of the same width"""
    x0, y0, x1, y1 = raw["x0"], raw["y0"], raw["x1"], raw["y1"]
    horizontal = (y0 == y1) & (x0 != x1)
    vertical = (x0 == x1) & (y0 != y1)
    keep = horizontal | vertical
    layer = np.array([layer_codes[name] for name in raw["layer"]], np.int64)
    axis = np.where(horizontal, y0, x0)
    low = np.where(horizontal, np.minimum(x0, x1), np.minimum(y0, y1))
    high = np.where(horizontal, np.maximum(x0, x1), np.maximum(y0, y1))
    group = np.zeros(len(axis), np.int64)
    columns = [layer[keep], horizontal[keep], axis[keep], low[keep], high[keep], raw["width"][keep], group[keep]]
    if extra is not None:
        columns = [np.concatenate([column, np.asarray(added)]) for column, added in zip(columns, extra)]
    layer, horizontal, axis, low, high, width, group = columns

    # Merge pieces on one line, sorted along it
    order = np.lexsort((low, group, width, axis, horizontal, layer))
    merged = []
    for index in order:
        key = (layer[index], horizontal[index], axis[index], width[index], group[index])
        if merged and merged[-1][0] == key and low[index] <= merged[-1][2] + TOLERANCE:
            merged[-1][2] = max(merged[-1][2], high[index])
        else:
            merged.append([key, low[index], high[index]])
    names = {code: name for name, code in layer_codes.items()}
    conductance = [key[3] / sheets[names[key[0]]] for key, _, _ in merged]
    return Wires([key[0] for key, _, _ in merged], [key[1] for key, _, _ in merged],
                 [key[2] for key, _, _ in merged], [item[1] for item in merged], [item[2] for item in merged],
                 [key[3] for key, _, _ in merged], conductance, [key[4] for key, _, _ in merged]), int((~keep).sum())


def merge_parallel(wires, lower, upper):
    """Fold each wire of layer lower into the wires of layer upper that lie on it, as a parallel conductor"""
    folded = np.zeros(len(wires), bool)
    lower_index = np.flatnonzero(wires.layer == lower)
    upper_index = np.flatnonzero(wires.layer == upper)
    if len(lower_index) == 0 or len(upper_index) == 0:
        return wires, 0
    keys = {}
    for index in upper_index:
        keys.setdefault((wires.horizontal[index], wires.axis[index]), []).append(index)
    conductance = wires.conductance.copy()
    for index in lower_index:
        partners = keys.get((wires.horizontal[index], wires.axis[index]), [])
        length = wires.high[index] - wires.low[index]
        covered = sum(max(0.0, min(wires.high[index], wires.high[other]) - max(wires.low[index], wires.low[other]))
                      for other in partners)
        if partners and covered >= 0.99 * length:
            for other in partners:
                if min(wires.high[index], wires.high[other]) > max(wires.low[index], wires.low[other]):
                    conductance[other] += wires.conductance[index]
            folded[index] = True
    keep = ~folded
    result = Wires(wires.layer[keep], wires.horizontal[keep], wires.axis[keep], wires.low[keep], wires.high[keep],
                   wires.width[keep], conductance[keep], wires.group[keep])
    return result, int(folded.sum())


def locate(wires, layer, x, y):
    """Pairs of point and wire for every wire that each point lies on, with the place along the wire"""
    points = []
    found = []
    places = []
    for horizontal in (True, False):
        selected = np.flatnonzero(wires.horizontal == horizontal)
        if len(selected) == 0:
            continue
        order = selected[np.argsort(wires.axis[selected], kind="stable")]
        axes = wires.axis[order]
        half = wires.width[order] / 2
        reach = half.max() + TOLERANCE
        across = y if horizontal else x
        along = x if horizontal else y
        first = np.searchsorted(axes, across - reach, "left")
        last = np.searchsorted(axes, across + reach, "right")
        counts = last - first
        total = int(counts.sum())
        if total == 0:
            continue
        point = np.repeat(np.arange(len(x)), counts)
        start = np.repeat(first - np.cumsum(counts) + counts, counts)
        candidate = start + np.arange(total)
        wire = order[candidate]
        inside = ((wires.layer[wire] == layer[point])
                  & (np.abs(across[point] - wires.axis[wire]) <= wires.width[wire] / 2 + TOLERANCE)
                  & (along[point] >= wires.low[wire] - wires.width[wire] / 2 - TOLERANCE)
                  & (along[point] <= wires.high[wire] + wires.width[wire] / 2 + TOLERANCE))
        point, wire = point[inside], wire[inside]
        points.append(point)
        found.append(wire)
        places.append(np.clip(along[point], wires.low[wire], wires.high[wire]))
    if not points:
        return np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0)
    return np.concatenate(points), np.concatenate(found), np.concatenate(places)


def wire_key(wire, place):
    return (np.asarray(wire, np.int64) << 32) | np.rint(np.asarray(place) * 1000).astype(np.int64)


def landing_key(layer, x, y):
    xs = np.rint(np.asarray(x) * 1000).astype(np.int64)
    ys = np.rint(np.asarray(y) * 1000).astype(np.int64)
    return -1 - ((np.asarray(layer, np.int64) << (2 * PLACE_BITS)) | (xs << PLACE_BITS) | ys)


class Network:
    """Nodes and conductances of one net"""

    def __init__(self, wires, layer_names):
        self.wires = wires
        self.layer_names = layer_names
        self.keys = []
        self.unions = []
        self.via_ends = []
        self.loads = []
        self.sources = []

    def points(self, layer, x, y):
        """Keys of the nodes at points, one a point, with the unions of points that lie on several wires"""
        layer = np.asarray(layer, np.int64)
        x = np.asarray(x, float)
        y = np.asarray(y, float)
        if len(x) and (x.min() < 0 or y.min() < 0 or x.max() * 1000 >= LIMIT_NM or y.max() * 1000 >= LIMIT_NM):
            raise InputError("a point of the grid lies outside 0 to 16 mm")
        point, wire, place = locate(self.wires, layer, x, y)
        keys = landing_key(layer, x, y)
        on_wire = np.zeros(len(x), bool)
        on_wire[point] = True
        if len(point):
            found = wire_key(wire, place)
            order = np.argsort(point, kind="stable")
            point, found = point[order], found[order]
            first = np.ones(len(point), bool)
            first[1:] = point[1:] != point[:-1]
            keys[point[first]] = found[first]
            if (~first).any():
                representative = np.repeat(found[first], np.diff(np.append(np.flatnonzero(first), len(point))))
                self.unions.append(np.stack([representative[~first], found[~first]]))
        self.keys.append(keys)
        return keys, on_wire

    def add_vias(self, bottom_layer, top_layer, x, y, conductance):
        bottom, bottom_on = self.points(bottom_layer, x, y)
        top, top_on = self.points(top_layer, x, y)
        self.via_ends.append((bottom, top, np.asarray(conductance, float)))
        return bottom, bottom_on, top, top_on

    def add_wire_ends(self):
        wires = self.wires
        for place in (wires.low, wires.high):
            x = np.where(wires.horizontal, place, wires.axis)
            y = np.where(wires.horizontal, wires.axis, place)
            self.points(wires.layer, x, y)

    def add_load_on_wire(self, wire, place, current, tag):
        keys = wire_key(wire, place)
        self.keys.append(keys)
        self.loads.append((keys, np.asarray(current, float), tag))

    def add_load_at_keys(self, keys, current, tag):
        self.loads.append((np.asarray(keys, np.int64), np.asarray(current, float), tag))

    def add_sources(self, layer, x, y):
        keys, on_wire = self.points(layer, x, y)
        self.sources.append(keys)
        return on_wire

    def build(self):
        """Number the nodes, join the unions, and put together the conductance matrix"""
        keys = np.unique(np.concatenate(self.keys))
        count = len(keys)

        # Join points that lie on more than one wire
        labels = np.arange(count)
        if self.unions:
            pairs = np.concatenate(self.unions, axis=1)
            a = np.searchsorted(keys, pairs[0])
            b = np.searchsorted(keys, pairs[1])
            graph = sparse.coo_matrix((np.ones(len(a)), (a, b)), shape=(count, count))
            _, labels = csgraph.connected_components(graph, directed=False)
        node_count = int(labels.max()) + 1 if count else 0
        self.node_of = lambda wanted: labels[np.searchsorted(keys, wanted)]

        # Place and layer of each node
        x = np.zeros(node_count)
        y = np.zeros(node_count)
        layer = np.zeros(node_count, np.int64)
        group = np.full(node_count, -1, np.int64)
        wires = self.wires
        on_wire = keys >= 0
        wire = keys[on_wire] >> 32
        place = (keys[on_wire] & 0xFFFFFFFF) / 1000
        node = labels[on_wire]
        x[node] = np.where(wires.horizontal[wire], place, wires.axis[wire])
        y[node] = np.where(wires.horizontal[wire], wires.axis[wire], place)
        layer[node] = wires.layer[wire]
        group[node] = wires.group[wire]
        landing = -1 - keys[~on_wire]
        node = labels[~on_wire]
        x[node] = ((landing >> PLACE_BITS) & (LIMIT_NM - 1)) / 1000
        y[node] = (landing & (LIMIT_NM - 1)) / 1000
        layer[node] = landing >> (2 * PLACE_BITS)
        self.x, self.y, self.layer, self.group = x, y, layer, group
        self.on_wire = np.zeros(node_count, bool)
        self.on_wire[labels[on_wire]] = True

        # Wire pieces between neighbouring nodes of each wire
        order = np.lexsort((place, wire))
        wire_sorted, place_sorted = wire[order], place[order]
        node_sorted = labels[on_wire][order]
        same = (wire_sorted[1:] == wire_sorted[:-1]) & (place_sorted[1:] > place_sorted[:-1])
        length = (place_sorted[1:] - place_sorted[:-1])[same]
        a = node_sorted[:-1][same]
        b = node_sorted[1:][same]
        g = wires.conductance[wire_sorted[:-1][same]] / length
        self.wire_pieces = len(a)

        # Vias
        via_a = [self.node_of(bottom) for bottom, _, _ in self.via_ends]
        via_b = [self.node_of(top) for _, top, _ in self.via_ends]
        via_g = [conductance for _, _, conductance in self.via_ends]
        a = np.concatenate([a] + via_a)
        b = np.concatenate([b] + via_b)
        g = np.concatenate([g] + via_g)
        keep = a != b
        self.edges = (a[keep], b[keep], g[keep])
        self.node_count = node_count

        # Loads and sources
        self.current = np.zeros(node_count)
        self.load_nodes = []
        for load_keys, current, tag in self.loads:
            nodes = self.node_of(load_keys)
            np.add.at(self.current, nodes, current)
            self.load_nodes.append((nodes, current, tag))
        self.is_source = np.zeros(node_count, bool)
        for source_keys in self.sources:
            self.is_source[self.node_of(source_keys)] = True

    def solve(self):
        """Drop at every node for the loads, with the sources held at no drop"""
        a, b, g = self.edges
        count = self.node_count
        matrix = sparse.coo_matrix((np.concatenate([-g, -g]), (np.concatenate([a, b]), np.concatenate([b, a]))),
                                   shape=(count, count)).tocsr()
        degree = np.asarray(-matrix.sum(axis=1)).ravel()
        matrix = (matrix + sparse.diags(degree)).tocsr()

        # Keep the parts that a source feeds, and fail on a load in any other
        parts, label = csgraph.connected_components(matrix, directed=False)
        fed = np.zeros(parts, bool)
        fed[label[self.is_source]] = True
        stranded = ~fed[label]
        self.stranded_nodes = int(stranded.sum())
        self.stranded_current = float(self.current[stranded].sum())
        self.stranded_loads = np.flatnonzero(stranded & (self.current != 0))
        self.drop = np.full(count, np.nan)
        free = ~stranded & ~self.is_source
        self.drop[self.is_source] = 0.0
        index = np.flatnonzero(free)
        if len(index):
            reduced = matrix[index][:, index].tocsc()

            # Factor in symmetric mode, because otherwise the pivoting undoes the
            # fill-reducing order and the top's grid takes many minutes. COLAMD orders
            # the routed top in a fifth of the time that minimum degree takes.
            factor = splu(reduced, permc_spec="COLAMD", diag_pivot_thresh=0,
                          options={"SymmetricMode": True})
            self.drop[index] = factor.solve(self.current[index])
            self.factor_nonzeros = factor.L.nnz + factor.U.nnz
        self.unknowns = len(index)

        # Current out of the sources, and the worst residual of the solution
        solved = ~stranded
        flow = matrix @ np.where(solved, self.drop, 0.0)
        self.source_current = float(-flow[self.is_source].sum() + self.current[self.is_source].sum())
        self.load_current = float(self.current[solved].sum())
        residual = flow[free] - self.current[free]
        self.residual = float(np.abs(residual).max()) if len(residual) else 0.0
        self.matrix_nonzeros = matrix.nnz
