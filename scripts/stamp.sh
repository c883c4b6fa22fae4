#!/bin/sh
# A stage is fresh when its output exists and its stamp holds the sum of the key
# and of every input's content. Dates are never compared, so a build folder that
# is restored beside a new checkout is reused while nothing has changed.
set -eu
action=$1
stamp=$2
output=$3
key=$4
shift 4
sum=$( { printf '%s\n' "$key"; for input in "$@"; do sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1 )
case $action in
    check) test -e "$output" && test -f "$stamp" && test "$(cat "$stamp")" = "$sum" ;;
    write) printf '%s\n' "$sum" > "$stamp" ;;
    *) echo "stamp.sh: unknown action $action" >&2; exit 2 ;;
esac
