#!/usr/bin/env bash
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/rehearsal_tree.sh OUT_DIR [rtl|tb|both|none]" >&2
  exit 2
fi
out=$1
apply=${2:-both}

case $apply in
  rtl) patches=(rtl) ;;
  tb) patches=(tb) ;;
  both) patches=(rtl tb) ;;
  none) patches=() ;;
  *)
    echo "rehearsal_tree: unknown choice '$apply', expected rtl, tb, both or none" >&2
    exit 2
    ;;
esac

for name in "${patches[@]}"; do
  if [ ! -f "$root/eco/rehearsal/$name.patch" ]; then
    echo "rehearsal_tree: eco/rehearsal/$name.patch is missing" >&2
    exit 1
  fi
done

# fresh copies, so that a patch never lands on a tree that already has it
mkdir -p "$out"
for folder in rtl tb designs; do
  rm -rf "${out:?}/$folder"
  cp -R "$root/$folder" "$out/$folder"
done

# no fuzz: a hunk that does not match the release exactly must stop the copy
for name in "${patches[@]}"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$out" -i "$root/eco/rehearsal/$name.patch"; then
    echo "rehearsal_tree: eco/rehearsal/$name.patch does not apply to $out" >&2
    exit 1
  fi
done

echo "rehearsal tree in $out, patches: ${patches[*]:-none}"
