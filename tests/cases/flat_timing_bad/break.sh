#!/usr/bin/env bash
# Bank SPEF without the nets of the operand registers, as left by an extraction that stopped part way.
# A net is matched by its own name or by the name that the SPEF's name map gives its index.
set -eu
awk '
  /^\*NAME_MAP/ { in_map = 1; print; next }
  in_map && /^\*[0-9]+ / { if ($2 ~ /u_opreg/) opreg[$1] = 1; print; next }
  /^\*[A-Z]/ { in_map = 0 }
  /^\*D_NET / { drop = ($2 ~ /u_opreg/ || $2 in opreg) }
  /^\*END/ { if (drop) { drop = 0; next } }
  !drop
' "$1" > "$2"
! cmp -s "$1" "$2"
