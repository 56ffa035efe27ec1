#!/bin/bash
# ECO patch step against a hunk that needs fuzz
set -u -o pipefail

patch_file=$1
work=$2
patch_command=${ECO_PATCH:?ECO_PATCH must give the patch command of the ECO stages}
shift 2

# Copy the base RTL
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$@" "$work/rtl/" || exit 1

# Change the first context line of the first hunk
target=$(sed -n 's|^+++ b/||p' "$patch_file" | head -n 1)
start=$(sed -n 's/^@@ -\([0-9]*\).*/\1/p' "$patch_file" | head -n 1)
context=$(awk '/^@@/ {inside = 1; next} inside && /^ / {print substr($0, 2); exit}' "$patch_file")
if [ -z "$target" ] || [ -z "$start" ] || [ -z "$context" ] || [ "$(sed -n "${start}p" "$work/$target")" != "$context" ]; then
    echo "patch_fuzz_test: FAIL, could not find the first context line of $patch_file"
    exit 1
fi
sed -i "${start}s|\$|  // moved|" "$work/$target"
echo "patch_fuzz_test: changed line $start of $target, the first context line of $patch_file"

# Expect the ECO patch command to refuse it, and fuzz 1 to take it
if $patch_command -d "$work" --dry-run <"$patch_file"; then
    echo "patch_fuzz_test: FAIL, the patch step applied a hunk that needs fuzz"
    exit 1
fi
if ! patch -p1 -F1 --batch --dry-run -d "$work" <"$patch_file" >/dev/null; then
    echo "patch_fuzz_test: FAIL, the changed copy does not take the patch with fuzz either, so it tests nothing"
    exit 1
fi
echo "patch_fuzz_test: PASS, the patch step stops on the hunk that fuzz 1 would apply"
