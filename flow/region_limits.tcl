# Region density limits

# Placed density of each region, in percent, from the densest placement that
# routed with no global-route overflow and no router marker (runs outline-2 to
# outline-5). The four pair channels share one limit. A placement above its
# region's limit fails the floorplan check.
set region_limits {
  south 72.1
  channel0 66.2
  channel1 66.2
  channel2 66.2
  channel3 66.2
  centre 73.1
}
