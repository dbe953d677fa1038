/^\*D_NET / { held = $0 "\n"; holding = 1; dropped = 0; next }
holding && $1 == "*P" && $2 == "rsp_seq[1]" { dropped = 1 }
holding { held = held $0 "\n"; if ($1 == "*END") { if (!dropped) printf "%s", held; holding = 0 }; next }
{ print }
