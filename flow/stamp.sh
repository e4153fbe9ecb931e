#!/bin/bash
#------------------------------------------------------------------
# stamp.sh  Input digest of one flow stage
#------------------------------------------------------------------
# The stamp is rewritten only when the digest changes, so make sees a new
# date exactly when some input's content or a stage setting has changed.
set -euo pipefail

stamp=$1
settings=$2
shift 2

digest=$( { echo "$settings"; sha1sum "$@"; } | sha1sum | cut -d' ' -f1 )

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
