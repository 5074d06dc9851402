#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_chain.py
# Writes a copy of a stitched database with one scan chain broken
# -----------------------------------------------------------------------------
#
# The bad input for the chain part of check_floorplan.py: the scan input of
# the tenth flop of chain 3 is moved from its predecessor's output to the
# output of a flop in the ring_clk chain 16. Chain 3 then loses its first nine
# flops and chain 16 branches, so the check must fail on chains.
#
# Run with: openroad -python -exit -no_splash scripts/break_chain.py IN.odb OUT.odb

import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: break_chain.py IN.odb OUT.odb")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def chain_flops(chain, count):
    """The first flops of a chain, following SI connections from its scan input."""
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = []
    while len(flops) < count:
        nxt = None
        for term in net.getITerms():
            master = term.getInst().getMaster().getName()
            if not term.isInputSignal():
                continue
            if master.startswith("SDF") and term.getMTerm().getName() == "SI":
                nxt = term.getInst()
                break
            if master.startswith(("BUF", "HB", "INV")):
                output = next(t for t in term.getInst().getITerms() if t.isOutputSignal())
                net = output.getNet()
                break
        else:
            sys.exit(f"break_chain: chain {chain} ends after {len(flops)} flops")
        if nxt is not None:
            flops.append(nxt)
            net = nxt.findITerm("QN").getNet()
    return flops


victim = chain_flops(3, 10)[9]
donor = chain_flops(16, 5)[4]
si = victim.findITerm("SI")
si.disconnect()
si.connect(donor.findITerm("QN").getNet())
print(f"break_chain: {victim.getName()}/SI moved to {donor.getName()}/QN")
design.writeDb(sys.argv[2])
