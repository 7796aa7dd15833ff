#!/usr/bin/env python3
"""Late and early hand-off Liberty from OpenROAD's timing model of one mode at one corner."""
import argparse
import re
import sys

TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|'
                   r'rise_transition|fall_transition)\s*\(')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def read_figures(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f'{path}:{number}: unread line: {line.rstrip()}')
            kind, port, clock, rise_fall, side, value = fields
            figures[(kind, port, clock, rise_fall, side)] = float(value)
    if not figures:
        sys.exit(f'{path}: no figures')
    return figures


def supply_pins(text, lef):
    """The model lists the supplies as plain inputs: make them pg_pin groups."""
    with open(lef) as abstract:
        supplies = re.findall(r'^\s*PIN (\S+)\s*\n(?:\s*DIRECTION \S+ ;\s*\n)?\s*USE (POWER|GROUND) ;',
                              abstract.read(), re.M)
    if not supplies:
        sys.exit(f'{lef}: no supply pins')
    voltage = re.search(r'nom_voltage\s*:\s*([0-9.]+);', text)
    if not voltage:
        sys.exit('model: no nominal voltage')
    maps = []
    for name, use in supplies:
        pg_type = 'primary_power' if use == 'POWER' else 'primary_ground'
        level = voltage.group(1) if use == 'POWER' else '0.0'
        maps.append(f'  voltage_map ({name}, {level});')
        text, count = re.subn(r'    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n'
                              % re.escape(name),
                              f'    pg_pin("{name}") {{\n      voltage_name : {name};\n'
                              f'      pg_type : {pg_type};\n    }}\n', text)
        if count != 1:
            sys.exit(f'model: supply {name} is not a plain input pin')
    return text.replace(voltage.group(0), voltage.group(0) + '\n' + '\n'.join(maps), 1)


def arc_key(pin, group, table):
    """Figure key of one table of a timing group, or None for a slew table."""
    timing_type = group.get('timing_type')
    rise_fall = 'rise' if table in ('cell_rise', 'rise_constraint') else 'fall'
    if table.endswith('transition'):
        return None
    if timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
        if group.get('timing_sense') != 'positive_unate':
            raise ValueError(f'{pin}: clock tree path that is not positive unate')
        return ('insertion', pin, pin, rise_fall, timing_type[:3])
    if timing_type in ('setup_rising', 'hold_rising'):
        return (timing_type.split('_')[0], pin, group['related_pin'], rise_fall, '-')
    if timing_type == 'rising_edge':
        return ('output', pin, group['related_pin'], rise_fall, 'max')
    raise ValueError(f'{pin}: timing type {timing_type} has no figure')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True)
    parser.add_argument('--derated', required=True)
    parser.add_argument('--nominal', required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--lef', required=True, help='abstract whose supply pins become pg_pin groups')
    parser.add_argument('--late', required=True)
    parser.add_argument('--early', required=True)
    args = parser.parse_args()

    derated = read_figures(args.derated)
    nominal = read_figures(args.nominal)
    if derated.keys() != nominal.keys():
        sys.exit('figures with and without derates name different arcs')
    with open(args.model) as text:
        lines = supply_pins(text.read(), args.lef).split('\n')

    late, early = [], []
    used = set()
    worst_model = (0.0, None)
    pin = None
    group = None
    table = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        if stripped == 'timing() {':
            group = {}
        elif group is not None:
            match = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?;', stripped)
            if match:
                group[match.group(1)] = match.group(2)
            match = TABLE.match(line)
            if match:
                table = match.group(1)
        match = VALUES.match(line)
        if not match or group is None:
            late.append(line)
            early.append(line)
            continue
        key = arc_key(pin, group, table)
        if key is None:
            late.append(line)
            early.append(line)
            continue
        if key not in derated:
            sys.exit(f'no figure of the block for {" ".join(key)}')
        used.add(key)
        values = [float(value) for value in match.group(2).split(',')]
        if len(values) == 1:
            offset = values[0] - nominal[key]
            if abs(offset) > abs(worst_model[0]):
                worst_model = (offset, key)
        # write_timing_model sets the timing derates aside, so every arc moves by
        # what the derates add to the block's own figure. The early model takes
        # the earliest clock-to-output delays, which hold at the top level needs.
        late_shift = derated[key] - nominal[key]
        early_shift = late_shift
        if key[0] == 'output':
            early_key = key[:4] + ('min',)
            if early_key not in derated:
                sys.exit(f'no early figure of the block for {" ".join(key)}')
            used.add(early_key)
            early_shift = derated[early_key] - nominal[key]
        for target, shift in ((late, late_shift), (early, early_shift)):
            text = ','.join(f'{value + shift:.5f}' for value in values)
            target.append(f'{match.group(1)}{text}{match.group(3)}')

    unused = sorted(set(derated) - used)
    if unused:
        sys.exit(f'{len(unused)} figures of the block have no arc in the model, '
                 f'first {" ".join(unused[0])}')

    for target, role, path in ((late, 'late', args.late), (early, 'early', args.early)):
        text = '\n'.join(target)
        text = text.replace('comment                        : "";',
                            f'comment                        : "{role} timing model of the routed '
                            f'block in {args.mode} mode at the {args.corner} corner, the block\'s timing '
                            f'derates included";', 1)
        if role == 'early':
            text = re.sub(r'^library \((\S+)\)', r'library (\1_early)', text, count=1)
        with open(path, 'w') as out:
            out.write(text)
    offset, key = worst_model
    where = ' '.join(key) if key else 'none'
    print(f'liberty {args.mode} {args.corner}: {len(used)} figures, scalar arcs of the model within '
          f'{abs(offset) * 1000:.2f} ps of the block without derates ({where})')


if __name__ == '__main__':
    main()
