#!/usr/bin/env bash
# Mutant equivalence proofs: tests/proofs/run.sh [--patch FILE] [NAME...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${PROOF_BUILD:-$root/build/proofs}

patch_file=""
if [[ ${1:-} == --patch ]]; then
    patch_file=$(realpath "$2")
    shift 2
    if [[ ! -f $patch_file ]]; then
        echo "no patch $patch_file" >&2
        exit 2
    fi
fi

names=("$@")
if [[ ${#names[@]} -eq 0 ]]; then
    for sby_file in "$here"/*.sby; do
        names+=("$(basename "$sby_file" .sby)")
    done
fi
if [[ -n $patch_file && ${#names[@]} -ne 1 ]]; then
    echo "--patch needs exactly one proof" >&2
    exit 2
fi

failed=0
for name in "${names[@]}"; do
    patch=${patch_file:-$here/$name.patch}
    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work"

    # RTL copy, with the proof's base patches applied in the order listed. The ECO patches
    # also change the bench, so the copy holds tb/ as well.
    original=$work/original
    mkdir -p "$original"
    cp -r "$root/rtl" "$root/tb" "$original"/
    bases=()
    if [[ -f $here/$name.base ]]; then
        mapfile -t bases < "$here/$name.base"
    fi
    for base in "${bases[@]}"; do
        if ! patch -s -N -p1 -d "$original" --no-backup-if-mismatch < "$root/$base"; then
            echo "PROOF FAIL $name: base patch $base does not apply"
            failed=1
            continue 2
        fi
    done
    cp "$original"/rtl/*.v "$work"/
    cp "$here"/*.sv "$here/$name.sby" "$work"/
    if compgen -G "$here/*.v" > /dev/null; then
        cp "$here"/*.v "$work"/
    fi

    # A proof with a patch compares the patched module with the original. The patch may
    # change several RTL files, and the proof takes the one whose _mutant copy its .sby reads.
    if [[ -f $patch ]]; then
        module=""
        for changed in $(sed -n 's|^+++ b/rtl/\([A-Za-z0-9_]*\)\.v.*|\1|p' "$patch"); do
            if grep -qw "${changed}_mutant\.v" "$here/$name.sby"; then
                module=$changed
            fi
        done
        if [[ -z $module ]]; then
            echo "PROOF FAIL $name: $patch changes no file in rtl/ that $name.sby reads"
            failed=1
            continue
        fi
        patched=$work/patched
        cp -r "$original" "$patched"
        if ! patch -s -N -p1 -d "$patched" --no-backup-if-mismatch < "$patch" ||
            cmp -s "$original/rtl/$module.v" "$patched/rtl/$module.v"; then
            echo "PROOF FAIL $name: $patch does not apply or changes nothing"
            failed=1
            continue
        fi
        sed "s/^module $module\\b/module ${module}_mutant/" "$patched/rtl/$module.v" > "$work/${module}_mutant.v"
    fi

    if (cd "$work" && sby -f "$name.sby" > sby.log 2>&1) && grep -q "DONE (PASS" "$work/sby.log"; then
        echo "PROOF PASS $name"
    else
        echo "PROOF FAIL $name (see $work/sby.log)"
        grep -E "summary|Assert failed" "$work/sby.log" | tail -n 6 || true
        failed=1
    fi
done

exit $failed
