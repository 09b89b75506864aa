s/^\(  PIN\|  END\) time_sync$/\1 time_sync_in/
