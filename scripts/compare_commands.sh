#!/usr/bin/env bash
# Usage: scripts/compare_commands.sh REFERENCE_CHECKOUT [PRODUCT ...]
#
# Prints the flow commands of each product (make -n of gds, views, handoff
# and signoff-product into an empty build folder) in this tree and in the
# reference checkout, and fails on any difference. The hand-off manifest's
# commit line is left out, since it names the checkout's own commit, and
# so are the line numbers in make's own error messages.
set -u

if [ $# -lt 1 ] || [ ! -f "$1/Makefile" ]; then
    echo "usage: $0 REFERENCE_CHECKOUT [PRODUCT ...]" >&2
    exit 2
fi
reference=$(cd "$1" && pwd)
shift
tree=$(cd "$(dirname "$0")/.." && pwd)
products=${*:-sfc sfc_dense sfc_1133 sfc_eco1 sfc_spare sfc_mo1}
targets="gds views handoff signoff-product"

work=$(mktemp -d /tmp/compare_commands.XXXXXX)
trap 'rm -rf "$work"' EXIT

# SIGN-OFF STAND-IN
# make -n still runs a recipe line that calls make, and signoff-product's
# line starts sign-off. A stand-in on the path prints its command instead.
mkdir -p "$work/bin"
printf '#!/bin/sh\necho signoff "$@"\n' > "$work/bin/signoff"
chmod +x "$work/bin/signoff"

commands() {
    local root=$1 product=$2 out=$3
    rm -rf "$work/build"
    mkdir -p "$work/build"
    (cd "$root" && PATH="$work/bin:$PATH" make -n --no-print-directory BUILD="$work/build" PRODUCT="$product" $targets 2>&1; \
        echo "make exit $?") \
        | sed -e "s#$root#ROOT#g" -e "s#$work#WORK#g" -e 's#^\(make.*\):[0-9][0-9]*: #\1:LINE: #' \
        | grep -v "hand-off (cell .*) built from commit" > "$out"
}

status=0
for product in $products; do
    commands "$reference" "$product" "$work/$product.reference"
    commands "$tree" "$product" "$work/$product.tree"
    lines=$(wc -l < "$work/$product.tree")
    if diff -u "$work/$product.reference" "$work/$product.tree" > "$work/$product.diff"; then
        echo "compare_commands: $product same ($lines lines)"
    else
        echo "compare_commands: $product DIFFERS"
        cat "$work/$product.diff"
        status=1
    fi
done
exit $status
