# The verdict line of a check, sourced by each check script after it sets check_name
# verdict PASS or verdict FAIL prints "CHECK_NAME PASS" or "CHECK_NAME FAIL" and ends the script with 0 or 1.

verdict() {
  echo "$check_name $1"
  [ "$1" = PASS ]
  exit $?
}
