#!/usr/bin/env bash
set -u -o pipefail
[ $# -ge 2 ] || { echo "usage: flow/handoff/manifest.sh FOLDER LEVEL..."; exit 2; }
folder=$1
shift

commit=$(git rev-parse HEAD) || { echo "handoff: no commit"; exit 1; }
tree="clean"
[ -z "$(git status --porcelain)" ] || tree="with uncommitted changes"

manifest=$folder/manifest.txt
{
    echo "levels: $*"
    echo "commit: $commit, work tree $tree"
    echo "written: $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo
    printf '%14s  %-64s  %s\n' bytes sha256 file
    (cd "$folder" && find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | LC_ALL=C sort) | while read -r file; do
        printf '%14s  %-64s  %s\n' "$(stat -c %s "$folder/$file")" "$(sha256sum < "$folder/$file" | cut -d ' ' -f 1)" "$file"
    done
} > "$manifest.new" || { echo "handoff: $manifest not written"; exit 1; }
mv "$manifest.new" "$manifest"
echo "handoff: $(find "$folder" -type f ! -name manifest.txt | wc -l) files in $folder, listed in $manifest"
