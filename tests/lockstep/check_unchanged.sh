#!/usr/bin/env bash
# Lists the RTL files under RTL_ROOT that equal release 3.0's and requires a lockstep bench for every other
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
release=91e1254

# Changed file -> the bench that runs it against release 3.0 (patterns as in a shell case)
coverage=(
  "ssb/*.sv                 tests/lockstep/run_ssb.sh"
  "mem/pgd_sram_256x128.sv  tests/lockstep/run_ssb.sh"
  "mem/pgd_sram_64x28.sv    tests/lockstep/run_ssb.sh"
  "page/*.sv                tests/lockstep/run_pager.sh"
  "dec/*.sv                 tests/lockstep/run_pager.sh"
  "mem/pgd_sram_64x256.sv   tests/lockstep/run_pager.sh"
  "pgd_pkg.sv               tests/lockstep/run_pager.sh"
  "files.f                  the file list check below"
)

bench_for() {
  local file=$1 entry pattern bench
  for entry in "${coverage[@]}"; do
    read -r pattern bench <<< "$entry"
    case $file in
      $pattern) echo "${entry#*"$pattern"}" | sed 's/^ *//'; return 0 ;;
    esac
  done
  return 1
}

released=$(git -C "$root" ls-tree -r --name-only "$release" rtl/ | sed 's|^rtl/||') || exit 1
if [ -z "$released" ]; then
  echo "UNCHANGED CHECK FAIL: no RTL files in $release"
  exit 1
fi
present=$(cd "$rtl" && find . -type f ! -name '.*' | sed 's|^\./||')

echo "RTL under check: $rtl"
unchanged=0
covered=0
uncovered=0
for file in $(printf '%s\n%s\n' "$released" "$present" | sort -u); do
  if [ ! -f "$rtl/$file" ]; then
    state="removed"
  elif ! git -C "$root" cat-file -e "$release:rtl/$file" 2> /dev/null; then
    state="added"
  elif git -C "$root" show "$release:rtl/$file" | cmp -s - "$rtl/$file"; then
    printf 'unchanged  rtl/%s\n' "$file"
    unchanged=$((unchanged + 1))
    continue
  else
    state="changed"
  fi
  if bench=$(bench_for "$file"); then
    case $bench in
      tests/*)
        if [ ! -x "$root/$bench" ]; then
          printf '%-10s rtl/%s: %s is missing\n' "$state" "$file" "$bench"
          uncovered=$((uncovered + 1))
          continue
        fi
        ;;
    esac
    printf '%-10s rtl/%s: %s\n' "$state" "$file" "$bench"
    covered=$((covered + 1))
  else
    printf '%-10s rtl/%s: no bench covers it\n' "$state" "$file"
    uncovered=$((uncovered + 1))
  fi
done

# The file list must name exactly the RTL files that are present
list_wrong=0
listed=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e 's|^rtl/||' "$rtl/files.f" 2> /dev/null | sort)
sources=$(cd "$rtl" && find . -type f \( -name '*.sv' -o -name '*.v' -o -name '*.svh' \) | sed 's|^\./||' | sort)
if [ "$listed" != "$sources" ]; then
  echo "files.f does not list exactly the RTL files:"
  diff <(echo "$listed") <(echo "$sources") | grep '^[<>]' | sed -e 's/^</  listed only:/' -e 's/^>/  present only:/'
  list_wrong=1
fi

if [ $uncovered -eq 0 ] && [ $list_wrong -eq 0 ]; then
  echo "UNCHANGED CHECK PASS: $unchanged unchanged, $covered changed and covered"
  exit 0
fi
echo "UNCHANGED CHECK FAIL: $uncovered changed files without a bench, file list wrong $list_wrong, $covered covered, $unchanged unchanged"
exit 1
