#!/bin/sh
# The sha1 of each file's content, in sha1sum's format, for the stage
# stamps. A SPEF file is hashed without its *DATE line, which records only
# when extraction ran: parasitics written again from the same database
# keep their stamp. A file that can't be read fails the stamp.
set -e
for file in "$@"; do
  [ -r "$file" ] || { echo "content_sha1.sh: cannot read $file" >&2; exit 1; }
  case "$file" in
    *.spef)
      sum=$(sed '/^\*DATE /d' "$file" | sha1sum | cut -d ' ' -f 1)
      echo "$sum  $file" ;;
    *)
      sha1sum "$file" ;;
  esac
done
