#!/bin/bash
# Rebuilds the final DEFs of releases 1.0.2 and 1.1.1 and compares them with the signed-off ones, so that a change
# to a shared script or setting that moves a released layout fails at once.
set -uo pipefail
cd "$(dirname "$0")/.."

make final eco1_final || { echo "released_layouts: the layouts did not build"; exit 1; }
if sha256sum --check tests/released_layouts.sha256; then
    echo "released_layouts: both final DEFs equal the signed-off ones"
else
    echo "released_layouts: a final DEF differs from the signed-off one"
    exit 1
fi
