import re,collections
def parse(f):
    d={}
    for l in open(f):
        if not l.startswith('MEAS'): continue
        m=re.match(r'MEAS (\S+) (\S+) mean (\S+) \|(.*)',l)
        taps={k:float(v) for k,v in re.findall(r'(\w+):([\d.]+)',m.group(4))}
        taps['mean']=float(m.group(3))
        d[m.group(2)]=taps
    return d
ss=parse('eval2_SS.log'); ff=parse('eval2_FF.log')
base=('base')
taps=[k for k in ss['base'] if k!='mean']
for t in sorted(taps,key=int):
    print(f"tap {t}: base SS {ss['base'][t]:.1f} FF {ff['base'][t]:.1f}")
    opts=[]
    for sc in ss:
        if sc=='base': continue
        dss=ss[sc][t]-ss['base'][t]; dff=ff[sc][t]-ff['base'][t]
        opts.append((dss,dff,sc))
    for dss,dff,sc in sorted(opts):
        if -2<=dss<=14: print(f"   {sc:40s} dSS {dss:+6.1f} dFF {dff:+6.1f}")
