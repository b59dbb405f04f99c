# Stage stamps for the flow scripts

# A build folder can outlive its checkout, and a checkout laid anew dates
# every source after every result. The flow's make judges by date, so a
# result is dated forward again where the content of its inputs is unchanged,
# and removed with every later stage where it changed. Groups: synthesis
# (stage 1), floorplan and placement (2, 3), clock tree to final (4 to 6).
# Each group's stamp hashes its own inputs and the stamps of the groups
# before it.

# A missing input (the slice's views before the slice is built) counts as its
# own content, so that an earlier group can run without it and the group that
# needs it is redone once it is there.
stamp_of() {
  local previous=$1 input
  shift
  {
    echo "$previous"
    for input in "$@"; do
      if [ -f "$input" ]; then sha256sum "$input"; else echo "missing $input"; fi
    done
  } | sha256sum | cut -c1-64
}

# stamps_restore BUILD, with arrays synth_inputs, place_inputs, final_inputs
stamps_restore() {
  local results=$1/results stamps=$1/stamps
  mkdir -p "$results" "$stamps"
  local synth place final
  synth=$(stamp_of "" "${synth_inputs[@]}")
  place=$(stamp_of "$synth" "${place_inputs[@]}")
  final=$(stamp_of "$place" "${final_inputs[@]}")
  local group stamp stages keep=1
  for group in synth:1 place:2,3 final:4,5,6; do
    stamp=$(eval echo "\$${group%%:*}")
    stages=${group#*:}
    if [ $keep = 1 ] && [ -f "$stamps/${group%%:*}" ] && [ "$(cat "$stamps/${group%%:*}")" = "$stamp" ]; then
      # the clock period file is synthesis's first result
      if [ "${group%%:*}" = synth ] && [ -f "$results/clock_period.txt" ]; then
        touch "$results/clock_period.txt"
      fi
      for stage in ${stages//,/ }; do
        find "$results" -maxdepth 1 -name "${stage}_*" -type f | sort | xargs -r touch
      done
    else
      keep=0
      rm -f "$stamps/${group%%:*}"
      for stage in ${stages//,/ }; do
        find "$results" -maxdepth 1 -name "${stage}_*" -type f -print -delete | sed 's/^/stamps: inputs changed, removed /'
      done
    fi
  done
  stamp_synth=$synth
  stamp_place=$place
  stamp_final=$final

  # Record the stamps now, since a stopped session runs no exit trap. Every
  # result left in a group was made from its stamp's inputs, and those made
  # from here on will be too.
  echo "$synth" > "$stamps/synth"
  echo "$place" > "$stamps/place"
  echo "$final" > "$stamps/final"
}

# stamps_save BUILD: record the stamps of the groups that now have results.
# Results made from other inputs were removed by stamps_restore, so whatever
# stands in a group was made from the inputs of its stamp.
stamps_save() {
  local results=$1/results stamps=$1/stamps
  [ -f "$results/1_synth.odb" ] && echo "$stamp_synth" > "$stamps/synth"
  [ -n "$(find "$results" -maxdepth 1 -name '[23]_*' -print -quit)" ] && echo "$stamp_place" > "$stamps/place"
  [ -n "$(find "$results" -maxdepth 1 -name '[456]_*' -print -quit)" ] && echo "$stamp_final" > "$stamps/final"
  return 0
}
