#!/bin/bash
set -euo pipefail
folder=$1
shift

echo "commit $(git rev-parse HEAD)"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "checkout with uncommitted changes"
fi
echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
for note in "$@"; do
    echo "$note"
done
echo
cd "$folder"
find . -type f ! -name MANIFEST ! -path './logs/*' ! -path './*/logs/*' | sort | while read -r file; do
    printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)" "${file#./}"
done
