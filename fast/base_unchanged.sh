#!/usr/bin/env bash
# Base and ECO build against a release
set -uo pipefail
[ $# -eq 1 ] || { echo "usage: fast/base_unchanged.sh RELEASE_COMMIT" >&2; exit 2; }
release=$1
root=$(git rev-parse --show-toplevel) || exit 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Clone the release and the checked-out commit, each with an empty build folder
git clone -q "$root" "$work/release" && git -C "$work/release" checkout -q "$release" || exit 2
git clone -q "$root" "$work/current" || exit 2
echo "[unchanged] $release against $(git -C "$work/current" rev-parse --short HEAD)"

# List every command that make signoff runs for the base and the ECO from an empty build
# folder. Lines that call make run under -n too, so sign-off starts, finds no layout and
# stops; its own lines are dropped.
for tree in release current; do
    (cd "$work/$tree" && make -n signoff > "$work/$tree.log" 2>&1)
    grep -v -E "^(ERROR|N/A|PASS|FAIL|SIGNOFF|signoff [0-9]|figures:|[[:space:]]+(error|note))" "$work/$tree.log" \
        | sed -e "s|$work/$tree|TREE|g" -e 's/\[Makefile:[0-9]*: signoff\]/[Makefile: signoff]/' > "$work/$tree.commands"
done
commands=$(grep -c . "$work/current.commands")
if [ "$commands" -lt 100 ]; then
    echo "FAIL unchanged: make -n signoff listed only $commands lines"
    exit 1
fi
if ! diff "$work/release.commands" "$work/current.commands"; then
    echo "FAIL unchanged: make signoff runs other commands than at $release"
    exit 1
fi
echo "[unchanged] make signoff runs the same $commands command lines as at $release"

# Files that differ, outside the grade's own files, the documents and the records
changed=$(git -C "$root" diff --name-only "$release" HEAD -- . ':!fast' ':!signoff/*fast*' \
    ':!constraints/func_fast.sdc' ':!doc' ':!runs' ':!README.md' ':!scripts/ci.sh')
for file in $changed; do
    case $file in
        Makefile|*.mk)
            echo "[unchanged] $file differs; its rules give the same commands"
            continue;;
        flow/*|rtl/*|tb/*|sim/*|tests/*|constraints/*|scripts/*|signoff/*|design.json)
            echo "FAIL unchanged: $file differs, and the base's stages read it"
            exit 1;;
    esac
    if grep -q -F "$file" "$work/current.commands"; then
        echo "FAIL unchanged: $file differs and make signoff names it"
        exit 1
    fi
    echo "[unchanged] $file differs; make signoff names it in no command"
done
echo "PASS unchanged: the base's and the ECO's commands and the files they name are those of $release"
