/^# chain 8:/ { count = $(NF - 1); $(NF - 1) = count - 1 }
$1 == "8" && $2 == count - 1 { next }
{ print }
