# -----------------------------------------------------------------------------
# mpcp_dba.times16.toml : unread time bits of the 512-LLID designs
# -----------------------------------------------------------------------------

# The 512-LLID designs keep the round-trip time and the stored arrival in 16
# bits, so the upper halves of the arrival time and the ONU timestamp are not
# read. The 1,024-LLID derivative reads them to drop a time that does not fit.
[[allow]]
what   = "unread_input"
names  = [
    "rx_data[112]", "rx_data[113]", "rx_data[114]", "rx_data[115]", "rx_data[116]",
    "rx_data[117]", "rx_data[118]", "rx_data[119]", "rx_data[120]", "rx_data[121]",
    "rx_data[122]", "rx_data[123]", "rx_data[124]", "rx_data[125]", "rx_data[126]",
    "rx_data[127]", "rx_data[80]", "rx_data[81]", "rx_data[82]", "rx_data[83]",
    "rx_data[84]", "rx_data[85]", "rx_data[86]", "rx_data[87]", "rx_data[88]",
    "rx_data[89]", "rx_data[90]", "rx_data[91]", "rx_data[92]", "rx_data[93]",
    "rx_data[94]", "rx_data[95]"
]
reason = "upper halves of the arrival time and the ONU timestamp, which the 16-bit round-trip time and stored arrival leave unused"
