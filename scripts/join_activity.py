#!/usr/bin/env python3
# Toggle rates of the sweep's join candidates

import re
import sys


def fail(text):
    print(f'join_activity: FAIL {text}')
    sys.exit(1)


if len(sys.argv) != 4:
    fail('usage: join_activity.py POINTS ACTIVITY OUTPUT')
points_path, activity_path, output_path = sys.argv[1:]

# Read the enable driver inputs of the edit points
inputs = []
with open(points_path) as points:
    for line in points:
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'enable_input':
            link, net, pin, inst = fields[1], fields[3], fields[4], fields[5]
            inputs.append((link, inst.lstrip('\\'), pin, net.lstrip('\\')))
if not inputs:
    fail(f'no enable inputs in {points_path}')
print(f'join_activity: {len(inputs)} enable inputs read from {points_path}')

# Read the toggle rate of each input pin from the workload activity
wanted = {f'{inst}.{pin}' for _, inst, pin, _ in inputs}
rates = {}
entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(activity_path) as activity:
    for line in activity:
        match = entry.match(line.rstrip('\n'))
        if not match:
            continue
        name = match.group(1).replace('\\[', '[').replace('\\]', ']')
        if name in wanted:
            rates[name] = float(match.group(2))
missing = sorted(wanted - rates.keys())
if missing:
    fail(f'{len(missing)} inputs have no activity, first {missing[0]}')

# Write one row an input
with open(output_path, 'w') as output:
    output.write('# Toggle rates of the ring buffer clock gate enables\' driver inputs in release 1.4\'s workload run\n')
    output.write(f'# Written by scripts/join_activity.py from the sign-off power check\'s activity of level hit_concentrator_spare\n')
    output.write('# link\tpin\tnet\ttoggles_per_s\n')
    for link, inst, pin, net in inputs:
        rate = rates[f'{inst}.{pin}']
        output.write(f'{link}\t{inst}/{pin}\t{net}\t{rate:.6g}\n')
        print(f'join_activity: link {link} {inst}/{pin} {rate:.3g} toggles/s')
print(f'join_activity: wrote {output_path}')
