#!/usr/bin/env bash
# Run one own check; a failure listed in signoff/pending under KEY is reported open, not passed
set -u
key=$1
shift
[ "$1" = "--" ] && shift
summary=${CHECK_SUMMARY:-build/checks_summary.txt}
mkdir -p "$(dirname "$summary")"

if "$@"; then
  echo "PASS $key" | tee -a "$summary"
  exit 0
fi

if grep -Eq "^${key}[[:space:]]" signoff/pending; then
  echo "OPEN $key: failed, listed in signoff/pending" | tee -a "$summary"
  exit 0
fi
echo "FAIL $key: failed, not listed in signoff/pending" | tee -a "$summary"
exit 1
