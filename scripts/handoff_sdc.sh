#!/bin/sh
# One hand-off SDC (scripts/handoff_sdc.tcl), run by flow/handoff.mk:
#
#   handoff_sdc.sh LEVEL MODE CORNER         write it into HANDOFF_DIR, then check it
#   handoff_sdc.sh LEVEL MODE CORNER FILE    check FILE in its place, against the
#                                            reference figures of the last write
#
# LEVEL is slice or top, MODE func or shift, CORNER ss, tt or ff. From the
# environment: HANDOFF_DIR (with the level's netlist and SPEF, and at the top
# the slice's timing view, already in it), HANDOFF_SDC_WORK, SLICE_BUILD or
# TOP_BUILD (the final DEF), SLICE_LEFS or TOP_LEFS, PLATFORM_DIR, and
# HANDOFF_SDC_THREADS. Prints one line, PASS or FAIL, and fails unless both
# sessions ran to their end and the check passed; the logs stay in
# HANDOFF_SDC_WORK.
set -u
level=$1 mode=$2 corner=$3 given=${4:-}
name=svr_${level}_${mode}_${corner}
case $level in
  slice) def=$SLICE_BUILD/final.def lefs=$SLICE_LEFS libs= ;;
  top) def=$TOP_BUILD/final.def lefs=$TOP_LEFS libs=$HANDOFF_DIR/svr_slice_$corner.lib ;;
  *) echo "FAIL $name: level is slice or top"; exit 1 ;;
esac
export HANDOFF_SDC_NAME=$name HANDOFF_SDC_DESIGN=svr_$level HANDOFF_SDC_MODE=$mode HANDOFF_SDC_CORNER=$corner \
  HANDOFF_SDC_SPEF=$HANDOFF_DIR/svr_${level}_$corner.spef HANDOFF_SDC_NETLIST=$HANDOFF_DIR/svr_$level.v \
  HANDOFF_SDC_LIBS="$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib $libs" \
  HANDOFF_SDC_LEFS="$lefs" HANDOFF_SDC_DEF=$def HANDOFF_SDC_SOURCE=constraints/${level}_$mode.sdc \
  HANDOFF_SDC_THREADS=${HANDOFF_SDC_THREADS:-1}
threads=$HANDOFF_SDC_THREADS
work=$HANDOFF_SDC_WORK
mkdir -p "$work"

if [ -z "$given" ]; then
  export HANDOFF_SDC_OUT=$HANDOFF_DIR/$name.sdc HANDOFF_SDC_CHECK_TAG=check
  rm -f "$HANDOFF_SDC_OUT" "$work/$name".reference.* "$work/$name".write.log "$work/$name".check.*
  if ! HANDOFF_SDC_ROLE=write openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff_sdc.tcl \
      > "$work/$name.write.log" 2>&1 || [ ! -s "$HANDOFF_SDC_OUT" ]; then
    tail -n 5 "$work/$name.write.log" | sed "s/^/  /"
    echo "FAIL $name: the hand-off SDC was not written; see $work/$name.write.log"
    exit 1
  fi
else
  export HANDOFF_SDC_OUT=$given HANDOFF_SDC_CHECK_TAG=check-$(basename "$given")
fi

tag=$HANDOFF_SDC_CHECK_TAG
rm -f "$work/$name.$tag".*
HANDOFF_SDC_ROLE=check sta -no_init -no_splash -threads "$threads" -exit scripts/handoff_sdc.tcl > "$work/$name.$tag.log" 2>&1
status=$?
verdict=$(tail -n 1 "$work/$name.$tag.txt" 2>/dev/null)
if [ $status -ne 0 ] || [ "$verdict" != "PASS $name" ]; then
  if [ -s "$work/$name.$tag.txt" ]; then grep FAIL "$work/$name.$tag.txt" | head -n 12 | sed "s/^/ /"
  else tail -n 5 "$work/$name.$tag.log" | sed "s/^/  /"; fi
  echo "FAIL $name: check of $HANDOFF_SDC_OUT; see $work/$name.$tag.log"
  exit 1
fi
echo "PASS $name: $(sed -n 's/^  \([0-9]* port.*\)/\1/p' "$work/$name.$tag.txt")"
