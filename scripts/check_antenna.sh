#!/bin/bash
# usage: [ANTENNA_DEF=DEF ANTENNA_LEFS="LEF..."] check_antenna.sh GDS TOPCELL OUTDIR [THREADS]
# The kit's antenna rules on a level's final GDS, with the memories' own metal and gates, judged more
# strictly than the kit's antenna deck: the deck counts a net as protected once any diffusion joins it,
# even where only a metal above the one that makes the antenna joins the driver or diode. The deck is
# written into OUTDIR from the kit's at run time, with three changes: a diode or driver protects a
# gate only from the metal that joins it on, the diode-protected ratio is not used, and the deck's
# folder is the kit's. Every gate over an antenna limit fails the check (antenna_report.py), which
# names each gate's instance from the level's DEF and LEFs where they are given.
set -euo pipefail
# KLayout reads a relative report path from the layout's folder, so both are made absolute
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL antenna: no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "FAIL antenna: no kit deck in $deck_dir"; exit 1; }
mkdir -p "$out"
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# each change must have taken, or the run would judge by the kit's own deck
for changed in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$changed" "$deck"; then
    echo "FAIL antenna: the kit's deck has changed, '$changed' not written"
    exit 1
  fi
done
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "FAIL antenna: klayout stopped on $gds"; exit 1; }
# KLayout ends with status 0 even where it could not write the report
if grep -q "ERROR" "$out/antenna.log"; then
  grep "ERROR" "$out/antenna.log" | head -5
  echo "FAIL antenna: klayout reported an error on $gds"
  exit 1
fi
echo "antenna: $top, deck ran for $(( $(date +%s) - start )) s"
if [ -n "${ANTENNA_DEF:-}" ]; then
  python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$top" --def "$ANTENNA_DEF" --lef $ANTENNA_LEFS
else
  python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$top"
fi
