#!/usr/bin/env bash
# Rebuilds a past release from its own commit and compares the result with releases/N.sums.
# Usage: flow/release_rebuild.sh [--sources] RELEASE FOLDER
# With --sources it only exports the commit, unless FOLDER/src is there already, and writes the
# sign-off inputs of the release's level into FOLDER/level.
set -euo pipefail
cd "$(dirname "$0")/.."

sources_only=0
if [ "${1:-}" = "--sources" ]; then
  sources_only=1
  shift
fi
release=$1
folder=$2

# Release commits and the build folders that hold each release's hand-off files there
case $release in
  1.0) commit=58b7b35; tables="1.0:back" ;;
  1.1) commit=7d23f30; tables="1.0:back 1.1:eco1" ;;
  1.2) commit=022c9ae; tables="1.0:back 1.1:eco1 1.2:eco2" ;;
  2.0) commit=f7ec49f; tables="2.0:back" ;;
  2.1) commit=4f2baf2; tables="2.1:back" ;;
  3.0) commit=a995a07; tables="3.0:back" ;;
  *) echo "release_rebuild FAILED: no release $release"; exit 1 ;;
esac

git cat-file -e "$commit^{commit}" || { echo "release_rebuild FAILED: commit $commit is not in this repository"; exit 1; }
for entry in $tables; do
  test -s "releases/${entry%%:*}.sums" || { echo "release_rebuild FAILED: no table releases/${entry%%:*}.sums"; exit 1; }
done

if [ $sources_only -eq 1 ]; then
  if [ ! -d "$folder/src" ]; then
    mkdir -p "$folder/src"
    git archive "$commit" | tar -x -C "$folder/src"
    echo "release_rebuild: sources of release $release from commit $(git rev-parse "$commit") in $folder/src"
  fi
  python3 flow/release_level.py "$folder/src" "$folder/level"
  exit 0
fi

rm -rf "$folder"
mkdir -p "$folder/src"
git archive "$commit" | tar -x -C "$folder/src"
echo "release_rebuild: release $release from commit $(git rev-parse "$commit") in $folder/src"
python3 flow/release_level.py "$folder/src" "$folder/level"

# Everything that the commit's make signoff runs before the sign-off command: the layout from RTL
# to GDS, the views, the project's own checks with their faulty copies, and the ECOs. The sign-off
# command itself is left out, because its lock check compares the bench with the lock of today.
targets=$(sed -n '/^signoff:/,/^\t/p' "$folder/src/Makefile" | grep -v $'^\t' | sed 's/^signoff://; s/\\$//' | tr '\n' ' ')
test -n "$targets" || { echo "release_rebuild FAILED: no signoff rule in the commit's Makefile"; exit 1; }
echo "release_rebuild: make $targets"

python3 -m venv "$folder/src/build/venv"
"$folder/src/build/venv/bin/pip" install -q -r "$folder/src/model/requirements.txt"
start=$SECONDS
make -C "$folder/src" $targets > "$folder/make.log" 2>&1 || { tail -30 "$folder/make.log"; echo "release_rebuild FAILED: the commit's make stopped"; exit 1; }
echo "release_rebuild: the commit's make took $(( (SECONDS - start) / 60 )) minutes"

status=0
for entry in $tables; do
  python3 flow/check_release.py "releases/${entry%%:*}.sums" "$folder/src/build/${entry#*:}" || status=1
done
if [ $status -ne 0 ]; then
  echo "release_rebuild FAILED: release $release differs from its table"
  exit 1
fi
echo "release_rebuild PASSED: release $release rebuilt from $commit equals its table"
