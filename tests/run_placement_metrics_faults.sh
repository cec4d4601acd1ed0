#!/usr/bin/env bash
# Placement figure faults
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
database=${METRICS_DB:-$build/flow/results/asap7/tabor_bfu/base/3_place.odb}
work=$build/placement_metrics_faults
label="placement faults"
source tests/fault_cases.sh

# Run the figures on the unbroken database
run_clean metrics env METRICS_DB="$database" $PNR scripts/placement_metrics.tcl
grep '^placement:' "$work/clean_metrics.out"
grep -q '^placement: u_host3 ' "$work/clean_metrics.out" || stop "the unbroken run gives no figures"

# Break a copy: a missing database, one without the host 2 output registers
# and one without the host 3 output pins
run_case missing_database metrics "missing database" \
    env METRICS_DB="$work/missing.odb" $PNR scripts/placement_metrics.tcl
printf 'read_db %s\nforeach inst [[ord::get_db_block] getInsts] {\n  if { [string match {u_host2.dma_*} [$inst getName]] } {\n    odb::dbInst_destroy $inst\n  }\n}\nwrite_db %s\n' \
    "$(realpath "$database")" "$(realpath "$work")/no_host2.odb" > "$work/no_host2.tcl"
$PNR "$work/no_host2.tcl" > "$work/no_host2_build.out" 2>&1 || stop "cannot build the broken copy"
run_case no_host2_registers metrics "no output register found for host 2" \
    env METRICS_DB="$work/no_host2.odb" $PNR scripts/placement_metrics.tcl

cat > "$work/no_dma3_pins.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match dma3_* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_db $::env(TARGET_DB)
EOF
SOURCE_DB=$(realpath "$database") TARGET_DB=$(realpath "$work")/no_dma3_pins.odb \
    $PNR "$work/no_dma3_pins.tcl" > "$work/no_dma3_pins_build.out" 2>&1 || stop "cannot build the copy without host 3 pins"
run_case no_dma3_pins metrics "no DMA output pins for host 3" \
    env METRICS_DB="$work/no_dma3_pins.odb" $PNR scripts/placement_metrics.tcl

# Break the bands: a copy without the regions, one with host 1's registers
# moved to the west edge, a limit that no band meets and a limit that is no number
cat > "$work/no_bands.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
foreach region [[ord::get_db_block] getRegions] {
  if { [string match host_band_* [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}
write_db $::env(TARGET_DB)
EOF
SOURCE_DB=$(realpath "$database") TARGET_DB=$(realpath "$work")/no_bands.odb \
    $PNR "$work/no_bands.tcl" > "$work/no_bands_build.out" 2>&1 || stop "cannot build the copy without bands"
run_case no_bands metrics "no region host_band_0" \
    env METRICS_DB="$work/no_bands.odb" $PNR scripts/placement_metrics.tcl

cat > "$work/host1_west.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set west [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if { [string match u_host1.* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    $inst setLocation $west [lindex [$inst getLocation] 1]
  }
}
write_db $::env(TARGET_DB)
EOF
SOURCE_DB=$(realpath "$database") TARGET_DB=$(realpath "$work")/host1_west.odb \
    $PNR "$work/host1_west.tcl" > "$work/host1_west_build.out" 2>&1 || stop "cannot build the copy with host 1 moved"
run_case host1_out_of_band metrics "placement: bands FAIL (host1 under" \
    env METRICS_DB="$work/host1_west.odb" $PNR scripts/placement_metrics.tcl

run_case share_over_limit metrics "under 101% of registers inside" \
    env METRICS_DB="$database" BAND_SHARE_MIN=101 $PNR scripts/placement_metrics.tcl
run_case limit_not_number metrics "BAND_SHARE_MIN is not a number" \
    env METRICS_DB="$database" BAND_SHARE_MIN=95% $PNR scripts/placement_metrics.tcl

# Connect host 2's clock pins past its leaf buffers to the regional gate,
# which only a database with a clock tree can show
if grep -q 'leaf buffers [1-9]' "$work/clean_metrics.out"; then
    cat > "$work/host2_ungated.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^u_(host|credit)2\.} [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock disconnect
  $clock connect $net
}
write_db $::env(TARGET_DB)
EOF
    SOURCE_DB=$(realpath "$database") TARGET_DB=$(realpath "$work")/host2_ungated.odb \
        $PNR "$work/host2_ungated.tcl" > "$work/host2_ungated_build.out" 2>&1 || stop "cannot build the copy with host 2 off its leaves"
    run_case host2_no_leaf_buffers metrics "no clock leaf buffers drive the registers of host 2" \
        env METRICS_DB="$work/host2_ungated.odb" $PNR scripts/placement_metrics.tcl
else
    echo "$label: host2_no_leaf_buffers not run, as the database has no clock tree"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
