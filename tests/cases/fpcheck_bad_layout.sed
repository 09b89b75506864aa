# A placed partition that breaks its floorplan and scan targets, for flow/fpcheck.py:
# every two-port memory turned so that its pins face north, and the first scan link cut.
/RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED/s/ N ;$/ FS ;/
0,/ SCD )/s/ ( [^ ]* SCD )//
