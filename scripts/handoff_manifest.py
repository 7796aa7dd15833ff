#!/usr/bin/env python3
"""MANIFEST.json of one revision's hand-off folder (format in doc/integration.rst, Views)."""
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

VIEWS = {
    '.gds': 'layout',
    '.lef': 'abstract',
    '.lib': 'timing model',
    '.v': 'netlist',
    '.spef': 'parasitics',
    '.sdc': 'constraints',
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(['git', *words], capture_output=True, text=True, check=True).stdout.strip()


def describe(name, design, corners, modes):
    """View, corner, mode and role of a hand-off file, from its name."""
    stem, extension = os.path.splitext(name)
    if extension not in VIEWS:
        sys.exit(f'unknown hand-off file {name}')
    entry = {'name': name, 'view': VIEWS[extension]}
    words = stem[len(design):].strip('_').split('_') if stem.startswith(design + '_') else []
    if extension == '.lib':
        # A model without a mode in its name is the func mode's
        entry['mode'] = words.pop(0) if words[:1] and words[0] in modes else 'func'
        if not words or words[0] not in corners or words[1:] not in ([], ['early']):
            sys.exit(f'unread timing model name {name}')
        entry['corner'] = words[0]
        entry['analysis'] = 'early (hold, read_liberty -min)' if words[1:] == ['early'] else 'late (setup)'
    elif extension == '.spef':
        if len(words) != 1 or words[0] not in corners:
            sys.exit(f'unread parasitics name {name}')
        entry['corner'] = words[0]
    elif extension == '.sdc':
        if len(words) != 1 or words[0] not in modes:
            sys.exit(f'unread constraints name {name}')
        entry['mode'] = words[0]
    return entry


def expected(design, corners, modes):
    """Every file that a revision's hand-off folder must hold."""
    names = {f'{design}.gds', f'{design}.lef', f'{design}.v'}
    for corner in corners:
        names.add(f'{design}_{corner}.spef')
        for mode in modes:
            stem = f'{design}_{corner}' if mode == 'func' else f'{design}_{mode}_{corner}'
            names.update({f'{stem}.lib', f'{stem}_early.lib'})
    for mode in modes:
        names.add(f'{design}_{mode}.sdc')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--revision', required=True)
    parser.add_argument('--folder', required=True, help='hand-off folder of the revision')
    parser.add_argument('--database', required=True, help='final database the views come from')
    parser.add_argument('--signoff', required=True, help="the revision's sign-off report.json")
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    args = parser.parse_args()

    database = {'path': args.database, 'sha256': sha256(args.database)}
    gds = os.path.join(os.path.dirname(args.database), '6_final.gds')
    signoff = {'report': args.signoff}
    if os.path.exists(args.signoff):
        with open(args.signoff) as text:
            report = json.load(text)
        signoff['verdict'] = report.get('verdict', 'none')
        signoff['name'] = report.get('name')
        judged = report.get('inputs', {})
        signoff['judged_this_database'] = (judged.get(args.database) == database['sha256']
                                           and judged.get(gds) == sha256(gds))
        message = f"sign-off verdict {signoff['verdict']}"
        if not signoff['judged_this_database']:
            message += ', but the report judged another database or GDS'
    else:
        signoff['verdict'] = 'none'
        signoff['note'] = 'no sign-off report: this revision has not been judged'
        message = f'no sign-off report at {args.signoff}: verdict none'

    present = set(os.listdir(args.folder)) - {'MANIFEST.json'}
    missing = expected(args.design, args.corners, args.modes) - present
    if missing:
        sys.exit(f'handoff {args.revision}: {len(missing)} views missing, first {sorted(missing)[0]}')
    files = []
    for name in sorted(present):
        entry = describe(name, args.design, args.corners, args.modes)
        path = os.path.join(args.folder, name)
        entry['bytes'] = os.path.getsize(path)
        entry['sha256'] = sha256(path)
        files.append(entry)

    manifest = {
        'design': args.design,
        'revision': args.revision,
        'git_commit': git('rev-parse', 'HEAD'),
        'git_clean': git('status', '--porcelain', '--untracked-files=no') == '',
        'written': datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ'),
        'database': database,
        'signoff': signoff,
        'files': files,
    }
    with open(os.path.join(args.folder, 'MANIFEST.json'), 'w') as out:
        json.dump(manifest, out, indent=2)
        out.write('\n')
    print(f'handoff {args.revision}: {len(files)} files, {message}')


if __name__ == '__main__':
    main()
