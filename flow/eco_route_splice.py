# Split the nets that the extracted wires show over a Liberty limit (part 3:
# splice the new wires into the patch)
#
# flow/eco_route_nets.tcl routed the changed nets in a copy of the patch in
# which every other net was held as special wires. This script copies each
# changed net's wire, opcode by opcode, from that copy into the patch
# database, which keeps every other wire as the detailed router left it, and
# writes the result. It stops on an opcode, via, layer, rule or pin that it
# cannot map.
#
# Usage: openroad -python -exit flow/eco_route_splice.py with BUILD_DIR

import os
import sys

import odb


def fail(message):
    print(f"ECO route: ERROR {message}")
    sys.exit(1)


build_dir = os.environ["BUILD_DIR"]
patch = odb.dbDatabase.create()
odb.read_db(patch, f"{build_dir}/7_eco_patch.odb")
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{build_dir}/7_eco_route_nets.odb")
dst_block = patch.getChip().getBlock()
src_block = routed.getChip().getBlock()
dst_tech = patch.getTech()

with open(f"{build_dir}/7_eco_patch_nets.txt") as handle:
    names = [line.strip() for line in handle if line.strip()]

# Held nets that the routing session took off and routed again (those that
# faced a new wire too closely): their wires in the patch are replaced
extra = []
if os.path.exists(f"{build_dir}/7_eco_route_extra.txt"):
    with open(f"{build_dir}/7_eco_route_extra.txt") as handle:
        extra = [line.strip() for line in handle if line.strip()]
for name in extra:
    net = dst_block.findNet(name)
    if net is None:
        fail(f"net {name} of the extra list is not in the patch")
    if name in names:
        fail(f"net {name} is in both lists")
    if net.getWire() is None:
        fail(f"net {name} of the extra list has no wires in the patch")
    odb.dbWire_destroy(net.getWire())
print(f"ECO splice: {len(extra)} held nets routed again, their wires in the patch taken off")
names = names + extra

D = odb.dbWireDecoder


def layer(src_layer):
    found = dst_tech.findLayer(src_layer.getName())
    if found is None:
        fail(f"no layer {src_layer.getName()} in the patch")
    return found


def rule(src_rule):
    ndr = src_rule.getNonDefaultRule()
    if ndr is None:
        fail("a wire rule without a non-default rule")
    dst_ndr = dst_block.findNonDefaultRule(ndr.getName()) or dst_tech.findNonDefaultRule(ndr.getName())
    if dst_ndr is None:
        fail(f"no rule {ndr.getName()} in the patch")
    found = dst_ndr.getLayerRule(layer(src_rule.getLayer()))
    if found is None:
        fail(f"rule {ndr.getName()} has no layer {src_rule.getLayer().getName()} in the patch")
    return found


copied = 0
for name in names:
    src_net = src_block.findNet(name)
    dst_net = dst_block.findNet(name)
    if src_net is None or dst_net is None:
        fail(f"net {name} is missing from a database")
    src_wire = src_net.getWire()
    if src_wire is None:
        fail(f"net {name} was not routed")
    if dst_net.getWire() is not None:
        fail(f"net {name} still has wires in the patch")
    dst_wire = odb.dbWire_create(dst_net)
    dec = D()
    dec.begin(src_wire)
    enc = odb.dbWireEncoder()
    enc.begin(dst_wire)
    ids = {}
    op = dec.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            wire_type = dec.getWireType()
            path_rule = None
            if dec.peek() == D.RULE:
                dec.next()
                path_rule = rule(dec.getRule())
            if op == D.PATH:
                if path_rule is None:
                    enc.newPath(layer(dec.getLayer()), wire_type)
                else:
                    enc.newPath(layer(dec.getLayer()), wire_type, path_rule)
            elif op == D.JUNCTION:
                junction = dec.getJunctionValue()
                if junction not in ids:
                    fail(f"net {name}: junction {junction} precedes its point")
                if path_rule is None:
                    enc.newPath(ids[junction], wire_type)
                else:
                    enc.newPath(ids[junction], wire_type, path_rule)
            else:
                fail(f"net {name}: opcode {op} (short or virtual wire) is not copied")
        elif op == D.POINT:
            x, y = dec.getPoint()
            ids[dec.getJunctionId()] = enc.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            ids[dec.getJunctionId()] = enc.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = dst_tech.findVia(dec.getTechVia().getName())
            if via is None:
                fail(f"net {name}: no via {dec.getTechVia().getName()} in the patch")
            ids[dec.getJunctionId()] = enc.addTechVia(via)
        elif op == D.VIA:
            via = dst_block.findVia(dec.getVia().getName())
            if via is None:
                fail(f"net {name}: no block via {dec.getVia().getName()} in the patch")
            ids[dec.getJunctionId()] = enc.addVia(via)
        elif op == D.RECT:
            # The decoder's rectangle is not readable from Python; its four
            # offsets from the path's last point are the data of the RECT
            # entry and the three operands after it
            index = dec.getJunctionId()
            deltas = [src_wire.getData(index + k) for k in range(4)]
            enc.addRect(*deltas)
        elif op == D.ITERM:
            src_iterm = dec.getITerm()
            dst_inst = dst_block.findInst(src_iterm.getInst().getName())
            dst_iterm = dst_inst.findITerm(src_iterm.getMTerm().getName()) if dst_inst else None
            if dst_iterm is None:
                fail(f"net {name}: no pin {src_iterm.getInst().getName()}/{src_iterm.getMTerm().getName()} in the patch")
            enc.addITerm(dst_iterm)
        elif op == D.BTERM:
            dst_bterm = dst_block.findBTerm(dec.getBTerm().getName())
            if dst_bterm is None:
                fail(f"net {name}: no port {dec.getBTerm().getName()} in the patch")
            enc.addBTerm(dst_bterm)
        elif op == D.RULE:
            fail(f"net {name}: a rule with no path before it")
        else:
            fail(f"net {name}: unknown opcode {op}")
        op = dec.next()
    enc.end()
    # The copy must equal its source entry by entry
    src_entries = [(src_wire.getOpcode(k), src_wire.getData(k)) for k in range(src_wire.length())]
    dst_entries = [(dst_wire.getOpcode(k), dst_wire.getData(k)) for k in range(dst_wire.length())]
    if src_entries != dst_entries:
        fail(f"net {name}: the copy differs from its source ({len(dst_entries)} against {len(src_entries)} entries)")
    copied += 1

odb.write_db(patch, f"{build_dir}/7_eco_route.odb")
print(f"ECO route: wires of {copied} nets copied into the patch, written to {build_dir}/7_eco_route.odb")
