#!/usr/bin/env python3
"""Copies the files that an ECO patch touches, patches the copies and writes
a design description that names them in place of the originals."""
import json
import pathlib
import re
import shutil
import subprocess
import sys

design_path, patch_path, source_dir, output_path = sys.argv[1:5]
source = pathlib.Path(source_dir)
if source.exists():
    shutil.rmtree(source)

touched = re.findall(r'^\+\+\+ b/(\S+)', pathlib.Path(patch_path).read_text(), re.M)
if not touched:
    sys.exit(f'{patch_path} changes no file')
for name in touched:
    target = source / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(name, target)
with open(patch_path) as patch:
    subprocess.run(['patch', '-p1', '--quiet', '--batch', '-d', str(source)], stdin=patch, check=True)


def moved(names):
    return [str(source / name) if name in touched else name for name in names]


design = json.loads(pathlib.Path(design_path).read_text())
design['files'] = moved(design['files'])
if design.get('bench'):
    design['bench']['files'] = moved(design['bench']['files'])
unused = [name for name in touched
          if str(source / name) not in design['files'] + (design.get('bench') or {}).get('files', [])]
if unused:
    sys.exit(f'the design does not read {", ".join(unused)}')
pathlib.Path(output_path).write_text(json.dumps(design, indent=2) + '\n')
print(f'eco: {len(touched)} files patched into {source}')
