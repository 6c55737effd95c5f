# wrapper.py gold.json gate.json out.sv [assume.sv]
# QUALIFY="payload:valid:width ..." compares each width-bit slice of a payload output only
# while the matching bit of its valid output is high
import json, os, sys, re
gold = json.load(open(sys.argv[1]))['modules']['gold']
gate = json.load(open(sys.argv[2]))['modules']['gate']
assume = open(sys.argv[4]).read() if len(sys.argv) > 4 else ""
ports = gold['ports']
assert set(ports) == set(gate['ports']), set(ports) ^ set(gate['ports'])
def esc(n): return n if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', n) else '\\' + n + ' '
def sig(n): return re.sub(r'[^A-Za-z0-9_]', '_', n)
lines = ["module wrapper("]
ins = [n for n, p in ports.items() if p['direction'] == 'input']
outs = [n for n, p in ports.items() if p['direction'] == 'output']
lines.append(",\n".join(f"  input [{len(ports[n]['bits'])-1}:0] {sig(n)}" for n in ins))
lines.append(");")
for side in ('gold', 'gate'):
    for n in outs:
        lines.append(f"  wire [{len(ports[n]['bits'])-1}:0] {side}_{sig(n)};")
    conns = [f"    .{esc(n)}({sig(n)})" for n in ins] + [f"    .{esc(n)}({side}_{sig(n)})" for n in outs]
    lines.append(f"  {side} u_{side} (\n" + ",\n".join(conns) + "\n  );")
lines.append(assume)
lines.append("  always @* begin")
qualified = {}
for item in os.environ.get('QUALIFY', '').split():
    payload, valid, width = item.split(':')
    qualified[payload] = (valid, int(width))
macros = {}
for n in outs:
    m = re.match(r'(.*u_macro)\.(\w+)$', n)
    if m:
        macros.setdefault(m.group(1), {})[m.group(2)] = n
    elif n in qualified:
        valid, width = qualified[n]
        for k in range(len(ports[n]['bits']) // width):
            part = f"[{width * k + width - 1}:{width * k}]"
            lines.append(f"    if (gold_{sig(valid)}[{k}]) assert (gold_{sig(n)}{part} == gate_{sig(n)}{part});")
    else:
        lines.append(f"    assert (gold_{sig(n)} == gate_{sig(n)});")
for pre, pins in macros.items():
    g = lambda k: f"gold_{sig(pins[k])}"
    t = lambda k: f"gate_{sig(pins[k])}"
    lines.append(f"    assert ({g('wen_in')} == {t('wen_in')} && {g('ren_in')} == {t('ren_in')});")
    lines.append(f"    assert ({g('rclk')} == {t('rclk')} && {g('wclk')} == {t('wclk')});")
    lines.append(f"    if ({g('wen_in')}) assert ({g('waddr_in')} == {t('waddr_in')} && {g('wmask_in')} == {t('wmask_in')} && ({g('wdata_in')} & {g('wmask_in')}) == ({t('wdata_in')} & {t('wmask_in')}));")
    lines.append(f"    if ({g('ren_in')}) assert ({g('raddr_in')} == {t('raddr_in')});")
lines.append("  end")
lines.append("endmodule")
open(sys.argv[3], 'w').write("\n".join(lines) + "\n")
print(len(ins), "inputs,", len(outs), "outputs,", len(macros), "macros")
