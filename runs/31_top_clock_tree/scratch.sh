#!/bin/bash
# Usage: scratch.sh NAME PLACEMENT VIEWS [make settings...]
# Builds the top's tree stage in build/NAME from the placed top of PLACEMENT and the partition
# views of VIEWS (each a release build folder), then measures its database. With PIN_FROM set to
# a build folder, the placed top is read again from its DEF, on the views' partition LEF with
# the clk pin of that folder's LEF.
set -eo pipefail
name=$1 placement=$2 views=$3
shift 3
folder=build/$name
probe="make -f Makefile -f runs/31_top_clock_tree/probe.mk BUILD=$folder NUM_CORES=4"

rm -rf $folder
mkdir -p $folder/froghopper_tsr $folder/service_group
cp $placement/froghopper_tsr/3_place.odb $folder/froghopper_tsr/
cp -r $views/service_group/views $folder/service_group/
echo "$name: placement $placement, views $views, pin from ${PIN_FROM:-views}, $*" > $folder/settings.txt

if [ -n "$PIN_FROM" ]; then
    cp $placement/froghopper_tsr/3_place.def $folder/froghopper_tsr/
    python3 runs/31_top_clock_tree/move_pin.py --lef $folder/service_group/views/service_group.lef \
        --from-lef $PIN_FROM/service_group/views/service_group.lef
    $probe probe-from-def
fi

$probe "$@" probe-tree
$probe PROBE_STAGE=4_cts probe-measure | tee $folder/figures.txt
