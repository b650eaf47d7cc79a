"""Copies a SPEF without the nets that an ECO routes again, so that a session can read the held nets'
extracted parasitics and estimate the touched ones."""
import re
import sys

source, touched_file, target = sys.argv[1:4]
touched = {line.strip() for line in open(touched_file) if line.strip()}
names = {}
dropped = 0
keep = True
with open(source) as channel, open(target, 'w') as out:
    for line in channel:
        match = re.match(r'(\*\d+) (\S+)$', line)
        if match and not line.startswith('*D_NET'):
            names[match.group(1)] = match.group(2).replace('\\', '')
        if line.startswith('*D_NET'):
            net = line.split()[1]
            keep = names.get(net, net.replace('\\', '')) not in touched
            dropped += not keep
        if keep:
            out.write(line)
        if line.startswith('*END'):
            keep = True
print(f'spef filter: {dropped} of {len(touched)} touched nets taken out')
if dropped + sum(1 for name in touched if name.startswith('eco_')) != len(touched):
    sys.exit('spef filter: a touched net that was in the layout is not in the SPEF')
