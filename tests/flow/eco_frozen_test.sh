#!/bin/bash
# ============================================================================
# eco_frozen_test.sh : the frozen-layout check on unchanged and mutated copies
# ============================================================================
# flow/checks/eco_frozen.tcl has to pass a rewritten copy of a placed database and to fail
# a copy with one macro moved or mirrored, or one supply strap removed or shifted. It also
# has to fail when a side has no macros or no supply wiring, because then it cannot check.
# The database is the first argument, FROZEN_TEST_DB, or the CI flow's global placement.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
source_db=${1:-${FROZEN_TEST_DB:-${BUILD_DIR:-$root/build/rtm}/3_1_global_place.odb}}
if [[ ! -f $source_db ]]; then
  echo "eco_frozen_test: no database $source_db"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad=(openroad -no_init -no_splash -exit)

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# The first M5 stripe of VDD stands for a strap below the layers that sign-off compares. A
# macro is fixed in place, so it is unfixed for the change and then fixed again.
cat > "$work/mutate.tcl" <<'TCL'
proc first_macro {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "no macro in $::env(SOURCE_DB)"
}

proc first_strap {block} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "M5"} {
        return $box
      }
    }
  }
  error "no M5 strap on VDD in $::env(SOURCE_DB)"
}

foreach copy {unchanged macro_moved macro_mirrored strap_removed strap_shifted no_macros no_supply_wiring} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(SOURCE_DB)
  set block [[$db getChip] getBlock]
  switch $copy {
    macro_moved {
      set inst [first_macro $block]
      set status [$inst getPlacementStatus]
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $site_width}] $y
      $inst setPlacementStatus $status
    }
    macro_mirrored {
      set inst [first_macro $block]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocationOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
      $inst setPlacementStatus $status
    }
    strap_removed {
      odb::dbSBox_destroy [first_strap $block]
    }
    strap_shifted {
      set box [first_strap $block]
      set step [[$db getTech] getManufacturingGrid]
      odb::dbSBox_create [$box getSWire] [$box getTechLayer] [expr {[$box xMin] + $step}] [$box yMin] \
        [expr {[$box xMax] + $step}] [$box yMax] [$box getWireShapeType] [$box getDirection]
      odb::dbSBox_destroy $box
    }
    no_macros {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    no_supply_wiring {
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
          foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
          }
        }
      }
    }
  }
  odb::write_db $db $::env(WORK)/$copy.odb
  odb::dbDatabase_destroy $db
}
TCL
if ! SOURCE_DB=$source_db WORK=$work "${openroad[@]}" "$work/mutate.tcl" > "$work/mutate.log" 2>&1; then
  echo "eco_frozen_test: mutated copies not written"
  cat "$work/mutate.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# A case also needs the line that names its reason, so a failure for another reason counts
# as wrong.
failures=0
expect() {
  local want=$1 name=$2 base=$3 eco=$4 pattern=$5
  CHECK_DB=$eco ECO_BASE_DB=$base timeout 600 \
    "${openroad[@]}" "$root/flow/checks/eco_frozen.tcl" > "$work/out" 2>&1
  local rc=$?
  local line
  line=$(grep -m1 -E "$pattern" "$work/out")
  if { [[ $want == pass ]] && (( rc == 0 )); } || { [[ $want == fail ]] && (( rc != 0 && rc != 124 )); }; then
    if [[ -n $line ]]; then
      echo "ok   $name (exit $rc): $line"
      return
    fi
  fi
  echo "FAIL $name: expected $want with /$pattern/, exit $rc"
  cat "$work/out"
  failures=$((failures + 1))
}

expect pass "unchanged copy"           "$source_db"                 "$work/unchanged.odb"        "^PASS"
expect fail "macro moved by one site"  "$source_db"                 "$work/macro_moved.odb"      "^DIFF macro .* base"
expect fail "macro mirrored"           "$source_db"                 "$work/macro_mirrored.odb"   "^DIFF macro .* base"
expect fail "strap removed"            "$source_db"                 "$work/strap_removed.odb"    "^DIFF VDD shape .*M5.* missing from the ECO"
expect fail "strap shifted"            "$source_db"                 "$work/strap_shifted.odb"    "^DIFF VDD shape .*M5.* not in the base"
expect fail "no macros on either side" "$work/no_macros.odb"        "$work/no_macros.odb"        "^ERROR base database has 0 macros"
expect fail "no supply wiring"         "$work/no_supply_wiring.odb" "$work/no_supply_wiring.odb" "^ERROR base database has [0-9]+ macros and 0 supply"
if (( failures > 0 )); then
  echo "eco_frozen_test: $failures cases failed"
  exit 1
fi
echo "eco_frozen_test: all cases behaved as expected"
