"""Writes a copy of a final DEF that keeps only the nets an ECO routed, and the two windows round the
used spare groups' nets, so that the picture shows the ECO's wires over the cells."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--touched', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--margin', type=float, default=2.0)
    parser.add_argument('--out', required=True)
    parser.add_argument('--areas', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    used = [line.strip() for line in open(arguments.used) if line.strip()]
    start = text.index('\nNETS ')
    body = text.index('\n', start + 1) + 1
    end = text.index('END NETS', start)
    entries = {}
    for entry in re.split(r'(?=^    - )', text[body:end], flags=re.M):
        if entry.strip():
            entries[entry.split()[1].replace('\\', '')] = entry
    kept = [entries[name] for name in touched]
    with open(arguments.out, 'w') as channel:
        channel.write(text[:start + 1] + f'NETS {len(kept)} ;\n' + ''.join(kept) + text[end:])

    # One window for each used group, round the wires of the nets that reach its cells.
    groups = sorted({re.sub(r'_c\d+$', '', name) for name in used})
    with open(arguments.areas, 'w') as channel:
        for group in groups:
            xs = []
            ys = []
            for name in touched:
                entry = entries[name]
                if group + '_' not in entry.split('+')[0]:
                    continue
                for x, y in re.findall(r'\( (\d+) (\d+)', entry):
                    xs.append(int(x) / dbu)
                    ys.append(int(y) / dbu)
            if xs:
                channel.write(f'{group} {min(xs) - arguments.margin:.2f} {min(ys) - arguments.margin:.2f} '
                              f'{max(xs) + arguments.margin:.2f} {max(ys) + arguments.margin:.2f}\n')


if __name__ == '__main__':
    main()
