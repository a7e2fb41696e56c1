"""Routed length against half-perimeter of each output net along a path.

Usage: openroad -python -exit -no_splash scripts/path_net_lengths.py DB INST,INST,...
Prints, for each instance in path order, its master, location, output net,
fanout, the net's half-perimeter wirelength and its routed length (um).
An instance that the database does not hold is an error.
"""
from openroad import Design, Tech
import sys
tech=Tech()
design=Design(tech)
design.readDb(sys.argv[1])
block=design.getBlock()
insts=sys.argv[2].split(',')
def hpwl(net):
    xs=[];ys=[]
    for it in net.getITerms():
        ok,x,y=it.getAvgXY()
        if ok: xs.append(x); ys.append(y)
    for bt in net.getBTerms():
        b=bt.getBBox(); xs.append(b.xMin()); ys.append(b.yMin())
    return (max(xs)-min(xs)+max(ys)-min(ys))/1000 if xs else 0
def wirelen(net):
    w=net.getWire()
    if w is None: return 0
    return w.getLength()/1000
for name in insts:
    inst=block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name} in {sys.argv[1]}")
    for it in inst.getITerms():
        if it.isOutputSignal():
            net=it.getNet()
            if net is None: continue
            b=inst.getBBox()
            print(f"{name:45s} {inst.getMaster().getName():20s} at ({b.xMin()/1000:.0f},{b.yMin()/1000:.0f}) net {net.getName():25s} fanout {len(net.getITerms())-1:3d} hpwl {hpwl(net):7.1f} routed {wirelen(net):7.1f}")
