#!/bin/sh
# Liberty files of the kit

# Print the slow-corner cell libraries of every flavour, then the SRAM views
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for flavour in LVT RVT SLVT; do
    echo "$platform/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
    echo "$platform/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
    echo "$platform/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
    echo "$platform/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
    echo "$platform/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
done
if [ "$1" != "--cells" ]; then
    echo "$platform/fakeram_256x64.lib"
    echo "$platform/fakeram_256x128.lib"
fi
