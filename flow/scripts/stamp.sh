#!/bin/sh
# stamp.sh STAMP FILE... -- SETTING...
# Rewrites STAMP only when the hashes of the files or the settings change, so make
# reruns a stage on a change of content and never on a change of date alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        sha256sum "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    for setting in "$@"; do
        echo "$setting"
    done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv -f "$stamp.new" "$stamp"
fi
