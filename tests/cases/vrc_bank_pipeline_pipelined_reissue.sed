# Three credits and two keys, and the top reissues while an older reissue is in flight
s/^  ENTRIES: 2;/  ENTRIES: 3;/
s/^  KEYS: 3;/  KEYS: 2;/
s/REISSUE_ONE_AT_A_TIME: true;/REISSUE_ONE_AT_A_TIME: false;/
