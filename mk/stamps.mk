# CONTENT STAMPS
# A stage depends on $(BUILD)/stamps/NAME.stamp, whose rule always runs but rewrites the file only
# when the content of its inputs changes. Words that are not files (settings) count as content too.
.PHONY: FORCE
FORCE:

STAMP = scripts/content_stamp
