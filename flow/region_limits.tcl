# Region density limits

# Placed density of each region, in percent, from the densest placement that
# routed with no global-route overflow and no router marker (runs outline-2 to
# outline-4). A placement above its region's limit fails the floorplan check.
set region_limits {
  south 72.1
  channel0 66.0
  channel1 65.3
  channel2 66.1
  channel3 65.9
  centre 73.1
}
