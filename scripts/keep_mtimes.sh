#!/bin/sh
# Gives each tracked file whose content is unchanged since the last build the time stamp it had
# then, so that make redoes a stage only when the content of its inputs changed. A fresh checkout
# carries new dates on every file, while the stage databases under build/ outlive it.
# Makes that run side by side take turns on a lock, and each writes its lists to files of its own.
set -e
manifest=build/.source_times
mkdir -p build
exec 9> build/.source_times.lock
flock 9
paths=$(mktemp build/.source_paths.XXXXXX)
hashes=$(mktemp build/.source_hashes.XXXXXX)
trap 'rm -f "$paths" "$hashes" "$manifest.new.$$"' EXIT
git ls-files | while read -r path; do [ -f "$path" ] && echo "$path"; done > "$paths"
git hash-object --stdin-paths < "$paths" | paste -d ' ' - "$paths" > "$hashes"
if [ -f "$manifest" ]; then
  awk 'NR == FNR { time[$1 " " $2] = $3; next } ($1 " " $2) in time { print time[$1 " " $2], $2 }' \
    "$manifest" "$hashes" |
    while read -r time path; do
      touch -m -d "@$time" "$path"
    done
fi
while read -r hash path; do
  printf '%s %s %s\n' "$hash" "$path" "$(stat -c %Y "$path")"
done < "$hashes" > "$manifest.new.$$"
mv "$manifest.new.$$" "$manifest"
