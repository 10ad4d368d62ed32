# Kit cell models for every Vt flavour, written into $1; sets the array
# kit_models. Sequential outputs get 10 ps of delay, because in a zero-delay
# simulation a flop behind a deeper clock branch would otherwise take its
# neighbour's new value.
make_kit_models() {
  local folder=$1
  mkdir -p "$folder"
  kit_models=()
  for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
    for flavour in R L SL; do
      local copy=$folder/$(basename "$file" .v)_$flavour.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file" >"$copy"
      kit_models+=("$copy")
    done
  done
}
