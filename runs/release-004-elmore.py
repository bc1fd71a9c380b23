"""Elmore delay of one net's wire from its driver to each load, from a SPEF file.

Usage: release-004-elmore.py FILE.spef NET_NUMBER (as *NNN in the name map).
Wire capacitance only; coupling capacitance is taken as grounded at both ends."""
import sys
from collections import defaultdict
f, num = sys.argv[1], sys.argv[2]
lines=[]; on=False
with open(f) as fh:
    for l in fh:
        if l.startswith('*D_NET') and l.split()[1]==num: on=True
        if on:
            lines.append(l.strip())
            if l.startswith('*END'): break
sec=None; cap=defaultdict(float); edges=defaultdict(list); drv=None; loads=[]
for l in lines:
    if l.startswith('*CONN'): sec='conn'; continue
    if l.startswith('*CAP'): sec='cap'; continue
    if l.startswith('*RES'): sec='res'; continue
    if l.startswith('*END'): break
    t=l.split()
    if sec=='conn' and t and t[0]=='*I':
        if t[2]=='O': drv=t[1]
        else: loads.append(t[1])
    elif sec=='cap' and len(t)>=3:
        if len(t)==3: cap[t[1]]+=float(t[2])
        else: cap[t[1]]+=float(t[3]); cap[t[2]]+=float(t[3])
    elif sec=='res' and len(t)==4:
        a,b,r=t[1],t[2],float(t[3]); edges[a].append((b,r)); edges[b].append((a,r))
# tree from driver: BFS parents
par={drv:None}; order=[drv]; rpar={}
for u in order:
    for v,r in edges[u]:
        if v not in par: par[v]=u; rpar[v]=r; order.append(v)
# downstream cap
down=defaultdict(float)
for u in reversed(order):
    down[u]+=cap.get(u,0)
    if par[u] is not None: down[par[u]]+=down[u]
# elmore
el={drv:0.0}
for u in order[1:]:
    el[u]=el[par[u]]+rpar[u]*down[u]
res=sorted(((el.get(l,float('nan')),l) for l in loads), reverse=True)
print("nodes",len(order),"of",len(set(edges)|{drv}),"driver",drv)
for e,l in res[:5]: print(" elmore %.1f (ohm*cap units) %s"%(e,l))
