#!/bin/bash
# Writes the excerpts of a release run of make signoff to standard output: the sign-off logs' lines other than
# passes and notes, those of the --release runs and of signoff lock, the spare reports, ECO 2's stage reports, spares
# used and mask lists as they are, and build/signoff_times.txt.
# Use: scripts/release_excerpts.sh BUILD CHECKOUT RELEASE_LOGS TITLE > runs/FILE.txt
#   BUILD         the run's build folder (its real path is written as build/)
#   CHECKOUT      the checkout that the run ran in (its path is left out)
#   RELEASE_LOGS  prefix of the logs of the --release runs (PREFIX_NAME.log) and of the lock (PREFIX_lock.log)
#   TITLE         the run, for the first line
# Fails when a log or report that it reads is missing.
set -euo pipefail
if [ $# -ne 4 ]; then
    echo "use: $0 BUILD CHECKOUT RELEASE_LOGS TITLE" >&2
    exit 2
fi
B=${1%/}
C=${2%/}
L=$3
for f in $B/{eco1,flight_eco1,eco2,flight_eco2,gunnison,flight}/logs/signoff.log \
    $L\_{gunnison_eco1,gunnison_flight_eco1,gunnison_eco2,gunnison_flight_eco2,lock}.log \
    $B/{eco1,flight_eco1,eco2,flight_eco2}/logs/spare_report.log \
    $B/{eco2,flight_eco2}/reports/{5_1_eco2.txt,spares_used.txt,masks.txt} $B/signoff_times.txt; do
    if [ ! -s "$f" ]; then
        echo "release_excerpts: $f is missing or empty" >&2
        exit 1
    fi
done
cut_lines() { cut -c1-400 | sed "s|$B|build|g; s|$C/||g"; }
echo "# Excerpts of $4, and of the --release runs"
echo "# and signoff lock after it. Written by scripts/release_excerpts.sh: grep -v '^PASS\|^        note' on each sign-off"
echo "# log, lines cut at 400 characters, the build folder's real path written as build/; then the spare reports, ECO 2's"
echo "# stage reports and mask lists of the same run as they are, and build/signoff_times.txt (name, start, end in seconds"
echo "# since 1970, status)."
for f in eco1 flight_eco1 eco2 flight_eco2 gunnison flight; do
    echo; echo "## build/$f/logs/signoff.log"
    grep -v '^PASS\|^        note' $B/$f/logs/signoff.log | cut_lines || true
done
for n in gunnison_eco1 gunnison_flight_eco1 gunnison_eco2 gunnison_flight_eco2; do
    echo; echo "## signoff run signoff/$n.toml --release"
    grep -v '^PASS\|^        note\|^exit\|UTC 20' $L\_$n.log | cut_lines || true
done
echo; echo "## signoff lock"
grep -v '^exit' $L\_lock.log | cut -c1-400 || true
for f in eco1 flight_eco1 eco2 flight_eco2; do
    echo; echo "## build/$f/logs/spare_report.log"
    grep -vE '^\[|^OpenROAD|^Features|^This|^license|^Components' $B/$f/logs/spare_report.log | cut_lines || true
done
for f in eco2 flight_eco2; do
    for r in 5_1_eco2.txt spares_used.txt masks.txt; do
        echo; echo "## build/$f/reports/$r"
        cut_lines < $B/$f/reports/$r
    done
done
echo; echo "## build/signoff_times.txt"
cat $B/signoff_times.txt
