# Primitive assembly releases an index while its fetch is outstanding
s/HOLD_WHILE_FETCHING: true;/HOLD_WHILE_FETCHING: false;/
