#!/usr/bin/env bash
# usage: run.sh GUARD FOLDER
# a scratch repository whose checkout moves during a run, once by a new commit
# and once by an edit that is not committed; the guard must fail both
set -u
guard=$(realpath "$1")
folder=$2
rm -rf "$folder"
mkdir -p "$folder"
cd "$folder"
git init -q .
git -c user.name=case -c user.email=case@localhost commit -q --allow-empty -m start
echo one > file
git add file
git -c user.name=case -c user.email=case@localhost commit -q -m one

failed=0
"$guard" start state > /dev/null
"$guard" check state > still.txt || { echo "the guard failed a checkout that stood still"; failed=1; }

echo two > file
git -c user.name=case -c user.email=case@localhost commit -q -am two
if "$guard" check state > commit.txt; then echo "the guard passed a new commit"; failed=1; fi
grep -q "FAIL, the checkout moved" commit.txt || { echo "no failing line for a new commit"; failed=1; }

"$guard" start state > /dev/null
echo three > file
if "$guard" check state > edit.txt; then echo "the guard passed an edit"; failed=1; fi
grep -q "FAIL, the checkout moved" edit.txt || { echo "no failing line for an edit"; failed=1; }

[ $failed -eq 0 ] && echo "checkout_guard: a still checkout passed, a new commit and an edit failed"
exit $failed
