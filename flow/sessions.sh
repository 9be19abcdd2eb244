#!/bin/bash
# Usage: flow/sessions.sh SCRIPT
# Runs a stage script in OpenROAD sessions one after another. A session that needs another
# writes the next one's settings (NAME=VALUE words) to $BUILD/next_session and exits, so no
# session waits in memory for the next: nested sessions held 37 GB at the top's ECO.
set -euo pipefail

script=$1
next=$BUILD/next_session
rm -f "$next"
settings=()
for session in 1 2 3 4 5 6 7 8; do
  env "${settings[@]}" openroad -threads "$THREADS" -no_init -exit "$script"
  if [ ! -e "$next" ]; then
    exit 0
  fi
  read -r -a settings < "$next"
  rm -f "$next"
  echo "sessions: $script again with ${settings[*]}"
done
echo "sessions: $script asked for more than 8 sessions"
exit 1
