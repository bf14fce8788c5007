#!/bin/bash
# Gate netlists of both levels and the kit's cell models, for the netlist simulations
# Usage: prepare.sh BANK_DATABASE SLICE_DATABASE FOLDER. Prints the failure and returns 1 when a step fails.

bank_database=$1
slice_database=$2
folder=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$folder"

# Netlists
for level in llc_bank llc_slice; do
  database=$bank_database
  [ $level = llc_slice ] && database=$slice_database
  if [ ! -f "$database" ]; then
    echo "no database $database"
    exit 1
  fi
  if ! DATABASE=$database NETLIST=$folder/$level.v openroad -no_init -exit "$here/write_netlist.tcl" \
      > "$folder/write_$level.log" 2>&1 || [ ! -s "$folder/$level.v" ]; then
    echo "no netlist from $database, see $folder/write_$level.log"
    exit 1
  fi
  echo "$level: $database"
done

# Cell models
# The kit's Liberty has every Vt of the standard cells at the typical corner. Only function counts here.
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$library/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$library/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$library/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$library/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
    "$library/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
printf '%s\n' "${liberty[@]}" > "$folder/liberty.txt"
script=""
for file in "${liberty[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
if ! yosys -q -l "$folder/cells.log" -p "$script write_verilog -noattr $folder/cells.v" > /dev/null 2>&1; then
  echo "no cell models, see $folder/cells.log"
  exit 1
fi
