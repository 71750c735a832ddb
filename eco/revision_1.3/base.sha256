e672974b3d7cc78ed2702db065c219004383f7246f0f612a9601c6fcae6e8790  arf_lane/route.def
070dbf94ee3efb41b7ad5a2eac5eb4848a11518b015484c7590fc2263cc40f15  arf_lane/arf_lane.gds
31b61efa30ff281ed842dc7d1d15b990eead61e435688981bbf48ed6c17b1a19  arf_top/route.def
1729d2ceaf23abeb4761cd12f6d728299732ba705e4e6b199b5aed81fdc1d3a3  arf_top/arf_top.gds
