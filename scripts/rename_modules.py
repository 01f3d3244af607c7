#!/usr/bin/env python3
"""Copies SystemVerilog sources with a prefix on every module they declare
whose name matches a pattern, so that two releases of the block can be
elaborated in one simulation. Instantiations of those modules are renamed
too. Modules that the sources only instantiate (macro models, kit cells)
keep their names."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--match', default='fde')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('sources', type=Path, nargs='+')
    args = parser.parse_args()

    texts = {}
    declared = []
    for source in args.sources:
        text = source.read_text()
        texts[source] = text
        declared += re.findall(r'^\s*module\s+(\w+)', text, flags=re.MULTILINE)
    names = sorted({name for name in declared if name.startswith(args.match)})
    if not names:
        sys.exit('rename_modules: no module named {}* in {} files'.format(args.match, len(args.sources)))
    duplicates = sorted({name for name in declared if declared.count(name) > 1})
    if duplicates:
        sys.exit('rename_modules: modules declared twice: ' + ', '.join(duplicates))

    # identifiers only, so that a longer name holding a module name stays whole
    pattern = re.compile(r'(?<![\w$`.])(' + '|'.join(re.escape(name) for name in names) + r')(?![\w$])')
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob('*.sv'):
        old.unlink()
    for source, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        target = args.out / (args.prefix + source.name)
        target.write_text(renamed)
    print('rename_modules: {} modules renamed with prefix {} into {}'.format(len(names), args.prefix, args.out))


if __name__ == '__main__':
    main()
