# Later lookups are not held back after a retry
s/RETRY_BLOCK: true;/RETRY_BLOCK: false;/
