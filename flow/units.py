# UNITS
# A cell belongs to a unit by its instance path, or else by its RTL file,
# because synthesis names some flip-flops after the net that feeds them.
LANES = 8
UNITS = [(f"lane {lane}", (f"gen_lane[{lane}].",), ()) for lane in range(LANES)] + [
    ("dispatcher", ("dispatch.",), ("rtl/render/",)),
    ("packer", ("output_packer.", "serializer."), ("rtl/output/",)),
    ("MAC", ("receive.", "rgmii_receive.", "transmit.", "rgmii_transmit.", "bridge.",
             "request_fifo.", "download_fifo.", "reply_fifo."), ("rtl/mac/",)),
    ("SDRAM controller", ("controller.", "pads.", "reader.", "stripe_fifo."),
     ("rtl/sdram/sdram_", "rtl/sdram/stripe_reader.sv")),
    ("slot manager", ("slots.",), ("rtl/sdram/slot_manager.sv",)),
]
OTHER = "other"


def unit_of(name, source=""):
    for unit, prefixes, files in UNITS:
        if name.startswith(prefixes) or (source and files and source.startswith(files)):
            return unit
    return OTHER
