# The lane's black box keeps the local parameters of the lane's RTL, which
# the hardened lane doesn't have, so its instances drop them
set cells [tee -q -s result.string dump t:mimo_lane]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
  setparam -unset $name t:mimo_lane
}
