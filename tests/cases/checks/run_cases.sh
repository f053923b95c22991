#!/bin/sh
cd "$(dirname "$0")/../../.." || exit 1
checks=scripts/checks
cases=tests/cases/checks
built=build/checks/cases
wrong=0

expect() {
  outcome=$1
  shift
  "$@" >"$built/last.log" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL) ' "$built/last.log" | tail -n 1)
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    echo "as expected ($outcome): $verdict"
  else
    echo "WRONG (expected $outcome, status $status): $verdict"
    cat "$built/last.log"
    wrong=$((wrong + 1))
  fi
}

mkdir -p "$built"
for fixture in decap_good decap_short spare_good spare_gap spare_untied spare_clock_tied spare_used utilization_good utilization_high supply_grid signal_layers_good signal_layers_wire signal_layers_port; do
  if ! openroad -exit -no_init -no_splash "$cases/$fixture.tcl" >"$built/$fixture.log" 2>&1; then
    echo "WRONG: $cases/$fixture.tcl did not build (see $built/$fixture.log)"
    wrong=$((wrong + 1))
  fi
done

expect pass $checks/scan_shift.py --netlist $cases/scan_two_chains.v --chains $cases/scan_two_chains.txt --count 2 --work build/checks/scan_shift_case
expect fail $checks/scan_shift.py --netlist $cases/scan_skipped_flop.v --chains $cases/scan_two_chains.txt --count 2 --work build/checks/scan_shift_case

expect pass $checks/reset_xcheck.py --work build/checks/reset_xcheck_case
expect fail $checks/reset_xcheck.py --no-rtl --netlist $cases/reset_unreset_flop.v --work build/checks/reset_xcheck_case

expect pass $checks/current_density.py --ir $built/supply_grid --odb $built/supply_grid.odb --work build/checks/current_density_case
expect fail $checks/current_density.py --ir $cases/current_hot --odb $built/supply_grid.odb --work build/checks/current_density_case
expect fail $checks/current_density.py --ir $cases/current_diagonal --odb $built/supply_grid.odb --work build/checks/current_density_case
expect fail $checks/current_density.py --ir $cases/current_offgrid --odb $built/supply_grid.odb --work build/checks/current_density_case

expect pass $checks/odb_check decap_share $built/decap_good.odb
expect fail $checks/odb_check decap_share $built/decap_short.odb

expect pass $checks/odb_check spare_cells $built/spare_good.odb --map $built/spare_good.map.csv
expect fail $checks/odb_check spare_cells $built/spare_gap.odb
expect fail $checks/odb_check spare_cells $built/spare_untied.odb
expect fail $checks/odb_check spare_cells $built/spare_clock_tied.odb
expect pass $checks/odb_check spare_cells $built/spare_used.odb --used $cases/spare_used.csv
expect fail $checks/odb_check spare_cells $built/spare_used.odb
expect fail $checks/odb_check spare_cells $built/spare_good.odb --used $cases/spare_used.csv

expect pass $checks/odb_check utilization $built/utilization_good.odb
expect fail $checks/odb_check utilization $built/utilization_high.odb

expect pass $checks/odb_check signal_layers $built/signal_layers_good.odb
expect fail $checks/odb_check signal_layers $built/signal_layers_wire.odb
expect fail $checks/odb_check signal_layers $built/signal_layers_port.odb

# TopMetal2 wide-line spacing (TM2.bR) on layouts that topmetal2_space.py writes
tests/cases/checks/topmetal2_space.py "$built/topmetal2_space" >"$built/topmetal2_space.log" 2>&1 || {
  echo "WRONG: tests/cases/checks/topmetal2_space.py did not write its layouts (see $built/topmetal2_space.log)"
  wrong=$((wrong + 1))
}
for layout in wide_5um narrow short_run inductor; do
  expect pass $checks/topmetal2_wide_space.py --gds "$built/topmetal2_space/$layout.gds"
done
for layout in wide_3um ring_stripe no_metal missing; do
  expect fail $checks/topmetal2_wide_space.py --gds "$built/topmetal2_space/$layout.gds"
done

# the shift repair's guard mirrors the functional input budgets, and stops on constraints that set others
sed 's/-clock_fall -max 45.0/-clock_fall -max 40.0/' constraints/mission.sdc >"$built/mission_spi_budget.sdc"
expect pass tclsh flow/shift_guard_case.tcl constraints/mission.sdc
expect fail tclsh flow/shift_guard_case.tcl "$built/mission_spi_budget.sdc"
expect fail tclsh flow/shift_guard_case.tcl "$built/missing.sdc"

# a check that cannot read its input fails
expect fail $checks/odb_check utilization $built/missing.odb
expect fail $checks/current_density.py --ir $built/missing --odb $built/supply_grid.odb --work build/checks/current_density_case
expect fail $checks/netlist_bist.py --netlist $built/missing.v --work build/checks/netlist_bist_case

# the loop update's equivalence with the unreset cordic done, and a counterexample on a sequencer
# without its reset; an error or time-out in the second run is no counterexample
expect pass tests/formal/run.sh
tests/formal/run.sh tests/cases/formal/sequencer_state_reset.patch >"$built/formal_bad.log" 2>&1
if grep -q '^prove: FAIL$' "$built/formal_bad.log"; then
  echo "as expected (fail): prove: FAIL"
else
  echo "WRONG (expected a counterexample): $(tail -n 1 "$built/formal_bad.log")"
  wrong=$((wrong + 1))
fi

if [ $wrong -ne 0 ]; then
  echo "FAIL check cases: $wrong wrong"
  exit 1
fi
echo "PASS check cases"
