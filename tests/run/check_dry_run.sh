#!/usr/bin/env bash
# make -n signoff prints the build and the sign-off and runs none of it. A stand-in for the sign-off
# command on PATH records any call, and nothing else under build/ may change. The planted one-line recipe
# must be caught.
set -euo pipefail

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/bin" build
cat > "$scratch/bin/signoff" <<STUB
#!/usr/bin/env bash
echo "signoff \$*" >> "$scratch/calls"
STUB
chmod +x "$scratch/bin/signoff"

# Runs make -n with the given arguments and fails if the sign-off command was called or a file under
# build/ changed.
dry_run() {
  rm -f "$scratch/calls"
  touch "$scratch/marker"
  sleep 1
  PATH="$scratch/bin:$PATH" make -n "$@" > "$scratch/dry.log" 2>&1 || { tail -5 "$scratch/dry.log"; return 2; }
  local changed
  # Sign-off runs write only under build/signoff, and the stand-in catches them, so a real sign-off
  # running beside this check does not disturb it.
  changed=$(find -L build -path build/signoff -prune -o -newer "$scratch/marker" -print -quit 2>/dev/null || true)
  if [ -s "$scratch/calls" ]; then echo "ran: $(head -1 "$scratch/calls")"; return 1; fi
  if [ -n "$changed" ]; then echo "changed: $changed"; return 1; fi
  return 0
}

dry_run check-flow-cases || { echo "check_dry_run: FAIL, make -n check-flow-cases runs commands"; exit 1; }
dry_run signoff RELEASE=1 || { echo "check_dry_run: FAIL, make -n signoff runs commands"; exit 1; }
grep -q 'signoff run signoff/$config.toml --release' "$scratch/dry.log" || { echo "check_dry_run: FAIL, the sign-off command is not printed"; exit 1; }
echo "check_dry_run: pass, make -n signoff printed $(grep -c . "$scratch/dry.log") lines and ran nothing"

status=0
dry_run -f tests/cases/dry_run/one_line.mk signoff > "$scratch/planted.txt" || status=$?
if [ "$status" -ne 1 ] || ! grep -q '^ran: signoff run' "$scratch/planted.txt"; then
  echo "check_dry_run did not catch the one-line recipe"
  exit 1
fi
echo "check_dry_run rejects a recipe line that runs the sign-off and calls make, as it must"
