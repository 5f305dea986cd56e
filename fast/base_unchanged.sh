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

# Every makefile that make reads for the base and the ECO is as released
printf 'list-makefiles:\n\t@echo $(filter-out %%/list.mk,$(MAKEFILE_LIST))\n' > "$work/list.mk"
makefiles=$(cd "$work/current" && make --no-print-directory -f Makefile -f "$work/list.mk" list-makefiles) || exit 2
case " $makefiles " in *" Makefile "*) ;; *) echo "FAIL unchanged: make read no Makefile ($makefiles)"; exit 1;; esac
for file in $makefiles; do
    if ! git -C "$root" diff --quiet "$release" HEAD -- "$file"; then
        echo "FAIL unchanged: $file differs, and make reads it for the base and the ECO"
        exit 1
    fi
done
echo "[unchanged] make reads the same makefiles as at $release: $makefiles"

# The base's and the ECO's rows of the sign-off record, which their record check reads
for tree in release current; do
    grep -E '^sealane_tmu(_eco)?,' "$work/$tree/runs/signoff.csv" > "$work/$tree.record" || exit 2
done
if ! diff "$work/release.record" "$work/current.record"; then
    echo "FAIL unchanged: the base's or the ECO's rows of the sign-off record differ"
    exit 1
fi
echo "[unchanged] the base's and the ECO's $(grep -c . "$work/current.record") rows of the sign-off record are as released"

# Files that differ, outside the grade's own files, the documents and the records
changed=$(git -C "$root" diff --name-only "$release" HEAD -- . ':!fast' ':!signoff/*fast*' \
    ':!constraints/func_fast.sdc' ':!doc' ':!runs' ':!README.md' ':!scripts/ci.sh')
for file in $changed; do
    case $file in
        flow/*|rtl/*|tb/*|sim/*|tests/*|constraints/*|scripts/*|signoff/*|design.json)
            echo "FAIL unchanged: $file differs, and the base's stages read it"
            exit 1;;
    esac
    if grep -q -F "$file" "$work/current.commands"; then
        echo "FAIL unchanged: $file differs and make signoff names it"
        exit 1
    fi
    echo "[unchanged] $file differs; make reads it not and make signoff names it in no command"
done
echo "PASS unchanged: the base's and the ECO's makefiles, commands, the files they name and their record rows are those of $release"
