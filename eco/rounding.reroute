# Pins whose nets the rounding change routes again besides the ones it
# rewires. The detailed router stopped on each with DRT-1231 (no access
# point), on a net that the change does not touch.
lanes/g_query\[0\].elements\[92\]$_DFF_P_/SI
