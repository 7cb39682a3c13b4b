#!/bin/sh
# Runs flow/common/check_placed.tcl on a placed database, one session a mode
#
# usage: flow/common/check_placed.sh LOG_DIR DATABASE [SDC...]
# The macros and supplies are checked in the first session, the constraints
# in every session that has an SDC. Extra Liberty views (a hardened block's)
# go in CHECK_LIBS.
set -u
if [ $# -lt 2 ]; then
    echo "usage: $0 LOG_DIR DATABASE [SDC...]" >&2
    exit 2
fi
log_dir=$1
database=$2
shift 2
mkdir -p "$log_dir"
if [ $# -eq 0 ]; then
    set -- ""
fi

status=0
layout=1
for sdc in "$@"; do
    log=$log_dir/$(basename "${sdc:-layout}" .sdc).log
    CHECK_DB=$database CHECK_SDC=$sdc CHECK_LAYOUT=$layout \
        ${OPENROAD:-openroad} -no_init -no_splash -exit -threads "${THREADS:-8}" \
        flow/common/check_placed.tcl > "$log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL|note|check_placed|Error)' "$log"

    # A session that stops early, with or without an error code, has not
    # checked everything.
    if [ $code -ne 0 ]; then
        status=1
    elif ! tail -n 1 "$log" | grep -q '^check_placed: .* passes$'; then
        echo "check_placed: $log ends before the checks did"
        status=1
    fi
    layout=0
done
exit $status
