#!/bin/sh
# Writes the excerpts that the repository keeps of a whole `make signoff` run,
# from that run's log folder (build/signoff of the clone that ran it):
#   runs/release-N.txt     each sign-off run's printed summary without its notes
#                          and figures line, and the own checks' summary lines
#   runs/own-checks-a.txt  the own checks of each stepping and of each ECO 1
#   runs/own-checks-b.txt  top: every result line but the per-chain ones, and
#   runs/own-checks-eco1-a.txt  where the parasitics of the flat timing check
#   runs/own-checks-eco1-b.txt  came from
#   runs/own-checks-lp.txt
#   runs/own-checks-eco2-a.txt, -eco2-b.txt, -eco2-lp.txt (after release 1.4)
# Usage: scripts/release_excerpt.sh LOGS COMMIT RELEASE [NOTE]
#   LOGS    the run's build/signoff folder
#   COMMIT  the commit that the run's clone held
#   RELEASE the release's number, such as 1.1
#   NOTE    one more line for the headers (optional)
# Fails if a log is missing or holds no final verdict.
set -eu
[ $# -ge 3 ] || { echo "usage: $0 LOGS COMMIT RELEASE [NOTE]" >&2; exit 2; }
logs=$1
commit=$2
release=$3
note=${4:-}
runs=$(dirname "$0")/../runs
run="make signoff SIGNOFF_FLAGS=--release in a clean clone of commit $commit with an empty build folder"

designs="slice-a slice-b slice-a-eco1 slice-b-eco1 slice-b-lp top-a top-b top-a-eco1 top-b-eco1 top-b-lp"
checks="a b eco1-a eco1-b lp"
# Runs after release 1.4 sign off ECO 2's six builds as well.
case $release in
1.[0-4]) ;;
*)
	designs="$designs slice-a-eco2 slice-b-eco2 slice-b-lp-eco2 top-a-eco2 top-b-eco2 top-b-lp-eco2"
	checks="$checks eco2-a eco2-b eco2-lp"
	;;
esac
for name in $designs; do
	grep -q "^SIGNOFF " "$logs/$name.log" || { echo "$0: $logs/$name.log has no SIGNOFF line" >&2; exit 1; }
done
grep -q "^check-a-unchanged: " "$logs/a-unchanged.log" ||
	{ echo "$0: $logs/a-unchanged.log has no verdict" >&2; exit 1; }
grep -q "^check-b-unchanged: " "$logs/b-unchanged.log" ||
	{ echo "$0: $logs/b-unchanged.log has no verdict" >&2; exit 1; }
grep -q "^check-eco1-unchanged: " "$logs/eco1-unchanged.log" ||
	{ echo "$0: $logs/eco1-unchanged.log has no verdict" >&2; exit 1; }
for stepping in $checks; do
	grep -q "^[A-Z]*  own-checks" "$logs/own-checks-$stepping.log" ||
		{ echo "$0: $logs/own-checks-$stepping.log has no own-checks line" >&2; exit 1; }
done

# the clone's absolute path is left out of the paths that the logs print
clone=$(sed -n 's|^slice final: parasitics extracted by the sign-off run (\(.*\)/build/signoff/.*|\1|p' \
	"$logs/own-checks-a.log" | head -n 1)

{
	echo "Release run: $run; written by scripts/release_excerpt.sh from its logs"
	[ -z "$note" ] || echo "$note"
	for name in $designs; do
		echo
		echo "== $name"
		grep -v -e '^ *note:' -e '^signoff [0-9]' -e '^figures:' "$logs/$name.log"
	done
	for stepping in $checks; do
		echo
		echo "== own checks $stepping"
		grep -E '^(PASS|FAIL|OPEN)  (check_|own-checks)' "$logs/own-checks-$stepping.log"
	done
	echo
	echo "== A's builds against release 1.0's"
	grep -E '(: OK|: FAILED.*|^check-a-unchanged: .*|^sha256sum: .*)$' "$logs/a-unchanged.log"
	echo
	echo "== B's builds against release 1.1's"
	grep -E '(: OK|: FAILED.*|^check-b-unchanged: .*|^sha256sum: .*)$' "$logs/b-unchanged.log"
	echo
	echo "== ECO 1's builds against release 1.3's"
	grep -E '(: OK|: FAILED.*|^check-eco1-unchanged: .*|^sha256sum: .*)$' "$logs/eco1-unchanged.log"
} > "$runs/release-$release.txt"

for stepping in $checks; do
	case $stepping in
	a) target=own-checks what="stepping A" ;;
	b) target=own-checks-b what="stepping B" ;;
	lp) target=own-checks-lp what="B's low-power build" ;;
	eco2-lp) target=own-checks-eco2-lp what="B's low-power build with ECO 2" ;;
	eco2-*) target=own-checks-$stepping what="the ECO 2 slice and top of stepping $(echo ${stepping#eco2-} | tr ab AB)" ;;
	*) target=own-checks-$stepping what="the ECO 1 slice and top of stepping $(echo ${stepping#eco1-} | tr ab AB)" ;;
	esac
	{
		echo "Project checks (make $target) of $what in the release run: $run;"
		echo "written by scripts/release_excerpt.sh: every result line but the per-chain ones"
		[ -z "$note" ] || echo "$note"
		echo
		grep -E -e '^(PASS|FAIL|OPEN|NOTE)  ' -e '^(slice|top) [a-z_]+: parasitics ' "$logs/own-checks-$stepping.log" |
			grep -v -E '^(PASS|FAIL)  chain [0-9]' |
			{ if [ -n "$clone" ]; then sed "s|$clone/||g"; else cat; fi; }
	} > "$runs/own-checks-$stepping.txt"
done
