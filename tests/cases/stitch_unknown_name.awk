$1 ~ /^\*[0-9]+$/ && $2 == "output8811" { next }
{ print }
