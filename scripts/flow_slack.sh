#!/usr/bin/env bash
# ============================================================================
# flow_slack.sh : negative flow slack must be listed as pending
# ============================================================================
set -uo pipefail

# Usage: scripts/flow_slack.sh STAGE FIGURES_FILE
# A negative slack in the figures file passes only where signoff/pending
# has a row keyed STAGE_setup_CLOCK (for setup_wns_CLOCK_ps). Any line that
# cannot be read fails the check.
stage=${1:?usage: flow_slack.sh STAGE FIGURES_FILE}
figures=${2:?usage: flow_slack.sh STAGE FIGURES_FILE}
pending=signoff/pending

if [ ! -s "$figures" ]; then
    echo "flow_slack: no figures in $figures"
    exit 1
fi

status=0
seen=0
while read -r key value rest; do
    if [ -z "$key" ] || [ -n "${rest:-}" ] || ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "flow_slack: cannot read line '$key $value ${rest:-}' of $figures"
        exit 1
    fi
    case $key in
        setup_wns_*_ps)
            seen=$((seen + 1))
            clock=${key#setup_wns_}
            clock=${clock%_ps}
            row="${stage}_setup_${clock}"
            if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
                if grep -q "^$row[[:space:]]" "$pending" 2>/dev/null; then
                    echo "listed  $row $value ps"
                else
                    echo "FAIL    $row $value ps is negative and not listed in $pending"
                    status=1
                fi
            else
                echo "met     $row $value ps"
                if grep -q "^$row[[:space:]]" "$pending" 2>/dev/null; then
                    echo "FAIL    $row is met but still listed in $pending"
                    status=1
                fi
            fi
            ;;
        setup_tns_ps)
            ;;
        *)
            echo "flow_slack: unknown figure $key in $figures"
            exit 1
            ;;
    esac
done < "$figures"

if [ $seen -eq 0 ]; then
    echo "flow_slack: no setup figure in $figures"
    exit 1
fi
exit $status
