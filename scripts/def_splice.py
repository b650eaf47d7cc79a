"""Splices the routing of the ECO's touched nets from the scratch session's DEF into the edited DEF.

Every other net keeps the edited DEF's text. The script fails when a net held in the scratch session
was routed differently there, or when a touched net is missing or unrouted.
"""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    start = text.index('\nNETS ')
    body_start = text.index('\n', start + 1) + 1
    end = text.index('END NETS', start)
    entries = {}
    order = []
    for entry in re.split(r'(?=^    - )', text[body_start:end], flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start + 1], text[start + 1:body_start], entries, order, text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--layers', required=True, help='highest routing layer number the touched nets may use')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    head, title, edited, order, tail = sections(arguments.edited)
    _, _, routed, _, _ = sections(arguments.routed)
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    top = int(arguments.layers)
    lines = []
    status = 0

    # HELD NETS
    changed = [name for name in order if name not in touched and name in routed and routed[name] != edited[name]]
    lines.append(f'held nets: {len(order) - len(touched)}, routed differently in the scratch session: {len(changed)}')
    for name in changed[:20]:
        lines.append(f'  changed: {name}')
    if changed:
        status = 1

    # TOUCHED NETS
    for name in touched:
        if name not in routed or name not in edited:
            lines.append(f'touched net {name} is missing')
            status = 1
            continue
        entry = routed[name]
        layers = sorted({int(layer) for layer in re.findall(r'(?:ROUTED|NEW) M(\d+)', entry)})
        vias = sorted({via for via in re.findall(r'\b(VIA\d\d)\b', entry)})
        pins = len(re.findall(r'\( \S+ \S+ \)', entry.split('+')[0]))
        length = 0
        for x0, y0, x1, y1 in re.findall(r'\( (\d+) (\d+) \) \( (\S+) (\S+) \)', entry):
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        verdict = ''
        if pins > 1 and 'ROUTED' not in entry:
            verdict = ' UNROUTED'
            status = 1
        if layers and max(layers) > top:
            verdict += f' ABOVE M{top}'
            status = 1
        lines.append(f'touched net {name}: {pins} pins, layers {" ".join(f"M{layer}" for layer in layers) or "none"}, '
                     f'vias {" ".join(vias) or "none"}, {length / 1000:.2f} um{verdict}')
        edited[name] = entry

    with open(arguments.out, 'w') as channel:
        channel.write(head + title + ''.join(edited[name] for name in order) + tail)
    with open(arguments.report, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(status)


if __name__ == '__main__':
    main()
