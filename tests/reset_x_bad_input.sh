#!/bin/bash
# Reset simulation on RTL whose merge output valid has lost its reset
set -u
source_rtl=${1:-rtl}
work=${BUILD:-build/fbc}/reset_x_bad_input
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "reset_x_bad_input: $1"
  echo "reset_x_bad_input: FAIL"
  exit 1
}

# Copy the RTL and drop the reset of out_valid_q
cp -r "$source_rtl" "$work/rtl" || fail "no RTL in $source_rtl"
patch -d "$work" -p1 > "$work/patch.log" 2>&1 <<'PATCH' || fail "the damage no longer applies (see $work/patch.log)"
--- a/rtl/fbc_merge.sv
+++ b/rtl/fbc_merge.sv
@@ -87,7 +87,6 @@
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      out_valid_q <= 1'b0;
       spare_valid_q <= 1'b0;
     end else if (load_output) begin
       out_valid_q <= spare_valid_q | push;
PATCH
echo "reset_x_bad_input: removed the reset of out_valid_q in $work/rtl/fbc_merge.sv"

# Run the check on the copy, which must fail on an unknown output
RESET_X_WORK=$work/sim tests/reset_x/run.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?
grep -E "comp_valid is|FAIL" "$work/check.log" | head -4
if [ $status -eq 0 ]; then
  fail "the check passed the damaged RTL"
fi
if ! grep -q "reset_x: .* comp_valid is x" "$work/check.log"; then
  fail "the check failed without reporting comp_valid unknown (see $work/check.log)"
fi
echo "reset_x_bad_input: the check failed the damaged RTL, as it must"
echo "reset_x_bad_input: PASS"
