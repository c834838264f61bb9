# Runs one named check into $log/NAME.log and counts it, for the scripts that
# source this file
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log/$name.log" | sed 's/^/    /'
  fi
}

# True when the verdict in a sign-off report.json is one of those given; a
# missing or unreadable report is false
verdict_in() {
  local report=$1
  shift
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in sys.argv[2:])' \
    "$report" "$@"
}
