#!/bin/bash
# ============================================================================
# ci_step.sh NAME COMMAND... : runs one CI step and logs its start, its end
#                              and its seconds, so that the CI log shows
#                              where the minutes go
# ============================================================================
name=$1
shift
start=$(date +%s)
echo "ci step $name: started at $(date -u +%H:%M:%S)"
"$@"
status=$?
echo "ci step $name: ended at $(date -u +%H:%M:%S) after $(( $(date +%s) - start )) s, exit $status"
exit $status
