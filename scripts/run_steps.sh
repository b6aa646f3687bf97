#!/usr/bin/env bash
# Run groups of make targets side by side and count the results

# Split the arguments at "--" into groups. Words with "=" are make settings for every step of
# their group, the others are its steps.
groups=()
current=""
for word in "$@"; do
    if [ "$word" = "--" ]; then
        groups+=("$current")
        current=""
    else
        current="$current $word"
    fi
done
groups+=("$current")

work=${RUN_STEPS_DIR:-build/ci}
rm -rf "$work"
mkdir -p "$work"

# Keep the terminal for the progress lines of the groups that run in the background
exec 3>&1

# Run one group's steps in turn: $1 group number, $2 whether to copy progress to the terminal,
# then its settings and steps
run_group() {
    local group=$1 copy=$2
    shift 2
    local settings=() steps=() word
    for word in "$@"; do
        case $word in
            *=*) settings+=("$word") ;;
            *) steps+=("$word") ;;
        esac
    done
    local label
    label=$(IFS=,; echo "${settings[*]#*=}")
    label=${label:-$group}
    echo "$label ${#steps[@]}" > "$work/group_$group.steps"
    local begin
    begin=$(date +%s)
    local step start seconds line
    for step in "${steps[@]}"; do
        line="=== step $label $step"
        echo "$line"
        [ "$copy" = 1 ] && echo "$line" >&3
        start=$(date +%s)
        if make --no-print-directory "${settings[@]}" "$step"; then
            seconds=$(( $(date +%s) - start ))
            echo "$group passed $seconds $label $step" >> "$work/results"
            line="=== step $label $step passed in $seconds s"
        else
            seconds=$(( $(date +%s) - start ))
            echo "$group FAILED $seconds $label $step" >> "$work/results"
            line="=== step $label $step FAILED after $seconds s"
        fi
        echo "$line"
        [ "$copy" = 1 ] && echo "$line" >&3
    done
    echo $(( $(date +%s) - begin )) > "$work/group_$group.seconds"
    return 0
}

# Start every group but the first in the background with its own log, then run the first here
begin=$(date +%s)
pids=()
for index in $(seq 1 $(( ${#groups[@]} - 1 ))); do
    # shellcheck disable=SC2086
    run_group $(( index + 1 )) 1 ${groups[$index]} > "$work/group_$(( index + 1 )).log" 2>&1 &
    pids+=($!)
    echo "=== group $(( index + 1 )) started in the background, log in $work/group_$(( index + 1 )).log"
done
# shellcheck disable=SC2086
run_group 1 0 ${groups[0]}
echo "=== group 1 done in $(( $(date +%s) - begin )) s"
for pid in "${pids[@]}"; do
    wait "$pid"
done
end=$(date +%s)

# Print the logs of the background groups
for index in $(seq 2 ${#groups[@]}); do
    echo "=== log of group $index"
    cat "$work/group_$index.log"
done

# Count the results, and fail a group that did not report every step
passed=0
failed=0
failed_steps=""
echo "=== results"
printf "%-12s %-26s %-7s %8s\n" group step result seconds
while read -r group result seconds label step; do
    printf "%-12s %-26s %-7s %8d\n" "$label" "$step" "$result" "$seconds"
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $label:$step"
    fi
done < <(sort -s -n -k1,1 "$work/results" 2>/dev/null)
for index in $(seq 1 ${#groups[@]}); do
    read -r label expected < "$work/group_$index.steps" 2>/dev/null || { label=$index; expected=0; }
    reported=$(awk -v group="$index" '$1 == group' "$work/results" 2>/dev/null | wc -l)
    group_passed=$(awk -v group="$index" '$1 == group && $2 == "passed"' "$work/results" 2>/dev/null | wc -l)
    seconds=$(cat "$work/group_$index.seconds" 2>/dev/null || echo "?")
    echo "$label: $group_passed of $expected steps passed in $seconds s"
    if [ "$expected" -eq 0 ] || [ "$reported" -ne "$expected" ]; then
        failed=$((failed + 1))
        failed_steps="$failed_steps $label:unfinished"
    fi
done
[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed, in $(( end - begin )) s"
[ "$failed" -eq 0 ]
