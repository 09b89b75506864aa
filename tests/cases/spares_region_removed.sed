# A partition layout for checks/spares.py that has lost the spare modules of one region: tile
# rows 4 to 6 and columns 5 to 7, the east side's middle, about 380 x 380 um.
/^ *- spare_[4-6]_[5-7]_[^ ]* [^ ]* + FIXED /d
