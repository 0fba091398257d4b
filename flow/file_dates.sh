#!/bin/bash
# FILE DATES BY CONTENT
# Usage: flow/file_dates.sh PROJECT_DIR STAMP_DIR
# make, and ORFS within it, judge results by the dates of their inputs, and the checkout is laid
# anew each session. Each file of the project's sources keeps the date it had when its content was
# first seen: STAMP_DIR/PATH.md5 holds the content's MD5 and carries that date. A file of the same
# content that is newer takes the stamp's date back; a file of new content gets a new stamp with its
# own date, and what depends on it is rebuilt as make decides. Prints one line for each file whose
# date it moved back when FILE_DATES_VERBOSE is set.
set -e
project=$1
stamps=$2
[ -d "$project" ] && [ -n "$stamps" ] || { echo "file_dates.sh: PROJECT_DIR and STAMP_DIR needed" >&2; exit 1; }
cd "$project"
moved=0
while read -r sum path; do
  stamp=$stamps/$path.md5
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    if [ "$path" -nt "$stamp" ]; then
      touch -r "$stamp" "$path"
      moved=$((moved + 1))
      [ -z "$FILE_DATES_VERBOSE" ] || echo "file_dates.sh: $path takes its stamp's date back"
    fi
  else
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
    touch -r "$path" "$stamp"
  fi
done < <(find rtl constraints designs flow scripts signoff -type f -print0 2>/dev/null | sort -z | xargs -0 md5sum)
[ -z "$FILE_DATES_VERBOSE" ] || echo "file_dates.sh: $moved dates moved back"
