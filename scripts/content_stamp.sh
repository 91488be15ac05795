#!/usr/bin/env bash
# Digests of a step's committed inputs: content_stamp.sh [-s SETTING].. STAMP FILE..
set -euo pipefail

settings=()
while getopts s: option; do
  case $option in
    s) settings+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 2 ]; then
  echo "usage: content_stamp.sh [-s SETTING].. STAMP FILE.." >&2
  exit 2
fi
stamp=$1
shift

# A missing input would drop out of the digest unseen, so it stops the build.
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: $stamp: input $file is missing or not a file" >&2
    exit 1
  fi
done

# Each call writes its own copy, since make -j can check one stamp twice at once.
mkdir -p "$(dirname "$stamp")"
digest=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$digest"' EXIT
sha256sum -- "$@" > "$digest"
for setting in ${settings[@]+"${settings[@]}"}; do
  printf 'setting %s\n' "$setting" >> "$digest"
done

# The stamp is replaced only when it differs, so that its date follows the content and
# not the checkout.
if ! cmp -s "$digest" "$stamp"; then
  chmod 644 "$digest"
  mv "$digest" "$stamp"
  echo "content_stamp: $stamp changed"
fi
