# Resynchronization ECO (flow/resync.mk). Repair margins are the kit-update ECO's
# (flow/settings/update.mk).

# the input-port endpoint whose hold the kit-update rounds and sign-off read apart
export RESYNC_PORT_ENDPOINT = g_lane[0].u_lane.in_pixel[28]_reg/D

# keep-out round each in-cell V1 cut of a new or resized cell, in um: the largest of
# the deck's V1 corner rules (V1.S.2 to V1.S.4), as in flow/update/cut_keepouts.txt
export RESYNC_CUT_KEEPOUT = 0.030

# a patch above this share of the start database's cells is reported, in percent
RESYNC_PATCH_LIMIT = 2.0
