#!/bin/bash
# Views check on a copy of the views with one arc of the slow model and both SDC files of the slow corner spoiled.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/lacewing}
views=${VIEWS_DIR:-$build/views}
copy=$build/views_spoiled
rm -rf $copy
mkdir -p $copy
for file in $views/*; do
    ln -s "$(realpath $file)" $copy/
done

# MODEL
# Both setup figures of rd_axi_rvalid are made 5 ps later.
rm $copy/lacewing_SS.lib
awk '
    /pin\("rd_axi_rvalid"\)/ { port = 1 }
    port && /timing_type : setup_rising/ { arc = 1 }
    port && arc && /values\("/ {
        match($0, /-?[0-9.]+/)
        value = substr($0, RSTART, RLENGTH)
        sub(/-?[0-9.]+/, sprintf("%.5f", value + 5.0))
        changed++
        if (changed == 2) { port = 0; arc = 0 }
    }
    { print }
' $views/lacewing_SS.lib > $copy/lacewing_SS.lib
lines=$(diff $views/lacewing_SS.lib $copy/lacewing_SS.lib | grep -c '^>' || true)
if [ "$lines" -ne 2 ]; then
    echo "VIEWS TEST FAIL: $lines model lines changed, not 2"
    exit 1
fi

# SDC
# The functional file gets a source line and an aclk arrival note 20 ps
# later than the one written, and the shift file the arrival notes of
# another corner.
rm $copy/lacewing_func_SS.sdc
{ echo "source /opt/signoff/sdc.tcl"; awk '
    /^# aclk: mean arrival at the registers [0-9.]+ ps at SS$/ {
        sub(/[0-9.]+ ps/, sprintf("%.1f ps", $8 + 20.0))
        changed++
    }
    { print }
    END { if (changed != 1) exit 1 }
' $views/lacewing_func_SS.sdc; } > $copy/lacewing_func_SS.sdc || { echo "VIEWS TEST FAIL: no aclk arrival note in the functional SDC"; exit 1; }
rm $copy/lacewing_shift_SS.sdc
sed -E 's/^(# [a-z]+: mean arrival at the registers [0-9.]+ ps at) SS$/\1 TT/' $views/lacewing_shift_SS.sdc > $copy/lacewing_shift_SS.sdc
if cmp -s $views/lacewing_shift_SS.sdc $copy/lacewing_shift_SS.sdc; then
    echo "VIEWS TEST FAIL: no arrival note changed in the shift SDC"
    exit 1
fi

status=0
if make check-views BUILD_DIR=$build VIEWS_DIR=$copy VIEWS_CORNERS=SS > $build/logs/views_test_spoiled.log 2>&1; then
    echo "VIEWS TEST FAIL: the check passed on the spoiled copy"
    status=1
fi
grep -E "rd_axi_rvalid|SDC func|SDC shift|check-views" $build/logs/views_test_spoiled.log
grep -qE "^SS rd_axi_rvalid .* MISS$" $build/logs/views_test_spoiled.log || { echo "VIEWS TEST FAIL: no miss on rd_axi_rvalid"; status=1; }
grep -q "^FAIL SDC func does not stand alone" $build/logs/views_test_spoiled.log || { echo "VIEWS TEST FAIL: the source line passed"; status=1; }
grep -q "^FAIL SDC shift holds the clock arrivals of another corner" $build/logs/views_test_spoiled.log || { echo "VIEWS TEST FAIL: the other corner's arrivals passed"; status=1; }
grep -q "^FAIL SDC func holds a aclk arrival" $build/logs/views_test_spoiled.log || { echo "VIEWS TEST FAIL: the late aclk arrival note passed"; status=1; }

# The views themselves may miss on other ports, so only the spoiled arc and
# SDC are held to a pass here, and the check's own verdict is shown.
make check-views BUILD_DIR=$build VIEWS_DIR=$views VIEWS_CORNERS=SS > $build/logs/views_test.log 2>&1 || true
grep -E "rd_axi_rvalid|SDC func|SDC shift|check-views" $build/logs/views_test.log
grep -qE "^SS rd_axi_rvalid .* ok$" $build/logs/views_test.log || { echo "VIEWS TEST FAIL: rd_axi_rvalid missed on the views"; status=1; }
grep -q "^SDC func: stands alone" $build/logs/views_test.log || { echo "VIEWS TEST FAIL: the functional SDC failed on the views"; status=1; }
grep -q "^SDC func: aclk arrival" $build/logs/views_test.log || { echo "VIEWS TEST FAIL: the functional SDC's aclk arrival was not matched"; status=1; }
grep -q "^SDC func: pclk arrival" $build/logs/views_test.log || { echo "VIEWS TEST FAIL: the functional SDC's pclk arrival was not matched"; status=1; }

if [ $status -eq 0 ]; then
    echo "VIEWS TEST PASS"
fi
exit $status
